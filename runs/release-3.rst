Release 1.2 runs (release-3)
============================

Release 1.2 is cut from the partition of lane-route-11 (signoff-run-8,
commit ad4be05) and the top of top-route-15, which is top-route-14 of
signoff-run-8 with the threshold-voltage swap stage of 4c59f69 run on it
in the same clone (``make gds-ltm_top FLOW_THREADS=8``: the swap, the final
stage and the GDS, about 5 minutes; the stages before it kept their hashes
and were not run again).

Release runs
------------

``signoff run signoff/ltm_lane.toml --release -j 6 --out
build/signoff/ltm_lane.release`` (lane-release-3), against the record of
lane-signoff-14::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ltm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ltm_top.toml --release -j 8`` (top-release-3), on
top-route-15, against the record of top-signoff-15 (top-route-14): setup
slack 8.3 ps against the recorded 2.9 ps, within the record's 2% of the
period; every other recorded figure unchanged::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.008311 hold_slack_ns=0.002322 ...
   SIGNOFF PASS ltm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first attempt with ``--release --record`` was refused by the command
("CI and releases compare figures with the record; write it in a run of
your own") and ran nothing.

The partition's release run took about 25 minutes at 6 threads beside the
top's, which took about 42 minutes at 8 threads.

The project's own checks on the release layouts
-----------------------------------------------

Run in the same clone after the top's release run, on its exports:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views`` (views-13)
     - PASS: 25 files; the top's views written again from top-route-15
   * - ``make gate-sim``, ``make gate-sim-bad``
     - PASS: scan chains of both levels shift, four-state reset from
       power-on passes; both planted bad netlists caught
   * - ``make flat`` (flat-reports-9)
     - PASS at both corners in both modes. func: setup +3.1 ps at SS (the
       slips; ``rec_ready`` +5.6 ps), +96 ps at FF; hold +19 ps at SS, +2 ps
       at FF. shift: setup +756 ps at SS, +879 ps at FF; hold +35 ps at SS,
       +11 ps at FF
   * - ``make liberty-check``, ``liberty-check-bad``
     - PASS: 352 figures at each corner within 15 ps, largest difference
       10.0 ps at SS (``hit[1]``); the planted bad views caught
   * - ``make check-targets``, ``check-targets-bad``
     - PASS: 16 of 16 (insertion 420.8 ps, through the divider 445.7 ps,
       skew 65.4 ps, PHY flops 231.8 ps from the pin); both bad inputs
       caught
   * - CI from a clean clone of 4c59f69, empty HOME
     - PASS: 8 passed, 0 failed, 940 s
