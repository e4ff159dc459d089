Sign-off with the leaf repair (signoff-run-7)
=============================================

Run signoff-run-7 is ``make signoff`` in a new clone of the main line at
1c77f5a, with an empty ``build/`` folder, started at 22:37 UTC. Against
signoff-run-4 it adds the leaf slew repair at both levels (3713ef4) and the
partition's early Liberty copies (4ad63ad); the slip path is that of
signoff-run-4. Before its sign-off steps began, the checkout was moved on to
cec23a3, which changes only ``signoff/pending`` and documents.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``, ``place-ltm_top``
     - PASS in 736 s and 481 s
   * - ``build-ltm_lane``, 7 threads
     - PASS in 1,675 s (lane-route-10)
   * - ``build-ltm_top``, 12 threads
     - PASS in 2,931 s (top-route-13)
   * - ``signoff-ltm_lane``, 3 threads
     - SIGNOFF FAIL in 2,618 s (lane-signoff-12), only on the stale pending
       row of the clock item, which it had read before the move to cec23a3
   * - ``signoff-ltm_top``, 7 threads
     - SIGNOFF FAIL in 2,610 s (top-signoff-13): slack open on the slips,
       levels failed on lane-signoff-12
   * - ``flat``
     - FAIL in 355 s on the slips alone
   * - ``liberty``, ``targets``, ``targets-bad``, ``views``, ``gate-sim``,
       ``gate-sim-bad``
     - PASS

The partition's sign-off was run again by hand in the same clone with
``signoff run signoff/ltm_lane.toml -j 6 --record`` (lane-signoff-13)::

   SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off was then run again by hand at 55474f3 (pending rows and
documents only), ``signoff run signoff/ltm_top.toml -j 7 --record``
(top-signoff-14)::

   SIGNOFF OPEN ltm_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-run-4
     - signoff-run-7
   * - partition clock-pin slew at TT
     - 60.5 ps (fails)
     - 42.4 ps
   * - partition slip against 800 ps
     - +3.6 ps
     - +2.2 ps
   * - partition hold at FF, port skew
     - +5.9 ps, 30.2 ps
     - +5.0 ps, 20.7 ps
   * - top clock-pin slew at TT
     - 60.9 ps (fails)
     - 40.5 ps
   * - top slips at SS, worst and sum of 8
     - -21.1, -121.1 ps
     - -17.8, -120.5 ps
   * - top hold at FF, IR drop
     - +0.7 ps, 1.85% and 1.73%
     - +3.2 ps, 1.85% and 1.73%
   * - flat func at SS, hold at FF
     - -26.3 ps, +0.7 ps
     - -23.1 ps, +3 ps
   * - Liberty check
     - 351 of 352 at SS
     - PASS at SS and FF
   * - insertion, through the divider
     - 456.3 ps, 441.8 ps
     - 426.1 ps, 446.7 ps

Not done
--------

No release run was made on these layouts, and the layout pictures and the port budgets
were not made again from them.
