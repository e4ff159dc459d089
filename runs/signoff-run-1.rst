Full sign-off from a clean clone
================================

Run signoff-run-1 is ``make signoff`` (``scripts/signoff.sh``) in a clone
of the repository with an empty ``build/`` folder. It took three
invocations, because two changes were found while it ran:

#. On commit 53655fb it built the partition to GDS with its views (71
   minutes) and was stopped during the top's placement, because the top's
   first full sign-off run (top-signoff-1) called for the RTL change of
   dd4006d.
#. On dd4006d the partition's synthesis ran again and gave a byte-identical
   netlist, so every later stage of the partition was kept. The top's
   detailed placement stopped on a range error of ``check_placement`` with
   the PHY margins' placement group.
#. On 987401f (the group dropped before detailed placement) the top was
   built from its detailed placement, with its earlier stages kept as
   described in top-route-2. After the top's detailed routing, which took
   2 h 23 min, the run was stopped and its remaining steps were run by hand
   in the order of the script, on 235420b, whose final stage reads the
   routed layout instead of the hold ECO: the top's final stage and GDS,
   ``signoff run signoff/ltm_top.toml -j 10 --record``, ``make flat``,
   ``make check-targets``, ``make check-targets-bad``, ``make gate-sim`` and
   ``make gate-sim-bad``, the last four beside the sign-off run.

The lock was not compared in the clone, which has no lock beside it;
``signoff run --only lock`` passes at both levels in the project's own
checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off (lane-signoff-3)
     - SIGNOFF OPEN, 25 passed, port skew open
   * - top sign-off (top-signoff-2)
     - fails; DRC, rtl and mutants still running when this record was written
   * - flat timing, func, SS / FF
     - setup -159 ps / -29 ps, hold -112 ps / -64 ps: fails
   * - flat timing, shift, SS / FF
     - setup +0.80 ns / +0.90 ns, hold -134 ps / -80 ps: fails
   * - targets
     - 15 pass, the PHY flops' arrival from the top's pin fails (368.8 ps)
   * - targets on planted bad inputs
     - both caught
   * - gate-level scan shift
     - every chain of both levels at its length and polarity
   * - gate-level four-state reset
     - the partition passes; the top fails from power-on and passes with
       the reset asserted after power-on
   * - gate-level checks on planted bad netlists
     - both caught

The flat runs read the top's final netlist and parasitics from its
sign-off run and the partition's from lane-signoff-3. Their worst paths are
those of the top's sign-off run, and two more: in func mode ``scan_in[2]``
reaches the first flop of partition A2's chain 159 ps late, which the
partition's own budget hides at its pin, and in shift mode ``scan_in[9]``
misses hold by 17 ps at the AUX reset synchronizer.

In the third invocation the flat and target steps first started before the
sign-off run had written the top's netlist, failed at once, and were run
again once it had.
