Full sign-off from a clean checkout, uninterrupted
==================================================

Run signoff-run-3 is ``make signoff`` (``scripts/signoff.sh``) in a new
clone of the main line at bb969b7, with an empty ``build/`` folder, started
at 05:33 UTC. It ran to its end without a stop or a step by hand, in
10,747 s (2 h 59 min), against the target of five hours. It is the first
such run: signoff-run-1 and signoff-run-2 were completed by hand.

Against signoff-run-2 the flow changed in two places. The top's routed
hold ECO is back on the path to the GDS, and its last session routes the
whole layout again on its guides (run eco-reroute-1). The final stage
reads the parasitics for each corner.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``: the partition to its clock tree and early views,
       the top's synthesis
     - PASS in 765 s
   * - ``place-ltm_top``: the top to detailed placement, beside the
       partition
     - PASS in 531 s
   * - ``build-ltm_lane``: the partition to GDS and its views, 7 threads
     - PASS in 2,038 s (lane-route-7)
   * - ``build-ltm_top``: the top from its clock tree to GDS, 12 threads,
       after the partition's views
     - PASS in 3,613 s, of which about 25 minutes waiting for the
       partition's views (top-route-10)
   * - ``signoff-ltm_lane``, 3 threads, beside the top's build
     - SIGNOFF OPEN in 3,265 s (lane-signoff-9): 27 passed, slack open on
       the slip alone (-10.3 ps)
   * - ``signoff-ltm_top``, 7 threads
     - SIGNOFF OPEN in 3,544 s (top-signoff-10): 27 passed, open on slack
       (the slips alone) and levels
   * - ``views``, beside the top's sign-off
     - PASS in 1,041 s, 22 files (views-10)
   * - ``gate-sim``, ``gate-sim-bad``
     - PASS in 578 s and 108 s: 10 chains at the top and 2 in the
       partition shift, no control output is unknown after reset from
       power-on, and both planted bad netlists are caught
   * - ``flat``, four runs side by side
     - FAIL in 456 s on the slips alone (flat-reports-5)
   * - ``liberty``
     - PASS in 273 s: 352 figures at SS and 352 at FF within 15 ps, the
       largest difference 13.3 ps; the three planted bad views are caught
   * - ``targets``, ``targets-bad``
     - PASS in 5 s, 16 of 16, and in 30 s: both planted bad inputs are
       caught

The script ended ``12 passed, 1 failed``, with exit status 2.

Layouts
-------

The partition (lane-route-7) came out as in signoff-run-2: its Liberty and
abstract views are byte for byte those of lane-route-6, and its sign-off
figures are the same. Its final stage now reads fast-corner hold at
+4.3 ps, as sign-off does, against +1.7 ps with the parasitics read once.

The top (top-route-10) repeated top-route-9 up to detailed routing (9,801,
1,359, 747, 13 and 0 violations in 5 passes, 13 min 45 s). Stage times from
the clock tree: tree 1.5 min, clock repair 5.5 min, four hold sessions
3 min, global routing 4.3 min, detailed routing 15.9 min, ECO 24.4 min,
final stage 3.5 min, GDS 2.3 min. The ECO's first three sessions found
nothing to repair. The fast functional session repeated eco-reroute-1 to
the figure::

   FLOW ECO fast corner func mode before: worst setup slack 0.076 ns, worst hold slack -0.005 ns
   FLOW ECO fast corner: 31 cells added, 0 resized, 0 swapped to another threshold voltage
   FLOW ECO: 47095 nets lose their wires, and the layout is routed again on its guides
   [INFO DRT-0199]   Number of violations = 0.
   FLOW ECO fast corner func mode after: worst setup slack 0.078 ns, worst hold slack 0.004 ns

top-signoff-10
--------------

::

    OPEN  slack        29 of 30 items passed, 326 s
        fail output_setup/func/SS: -0.037988 ns (at least 0), u_lane_b0/phy_slip to phy_b0_slip; 8 of 128 endpoints miss, by 0.2827 ns in all
    PASS  electrical   13 of 13 items passed   (data slew 265.8 ps worst, u_aux_decoder_a, at most 320)
    PASS  clocks       19 of 19 items passed   (clock-pin slew 50.491 ps at TT, u_correlator/queue[117])
    PASS  ir           2 of 2 items passed     (1.851 % VDD, 1.7266 % VSS, at most 2)
    PASS  drc          3 of 3 items passed     (ran 258 rules on 240 windows)
    PASS  mutants      2 of 2 items passed     (90 % all, 95 % control)
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN ltm_top (not signed off): 27 passed; open: slack, levels

.. list-table:: Worst slack of the top in sign-off (ps)
   :header-rows: 1

   * - Figure
     - top-signoff-9
     - top-signoff-10
   * - setup, func, SS
     - -39.2 (slips)
     - -38.0 (slips)
   * - hold, func, FF
     - -5.5 (19 PHY inputs)
     - +3.7
   * - hold, shift, FF
     - +8.8
     - +9.0
   * - hold, func and shift, SS
     - +29.9
     - +30.6
   * - data slew, SS
     - 274.3
     - 265.8

The PHY inputs' hold at FF is closed by the routed ECO, and the slips are
the only timing miss left at the top.

flat-reports-5
--------------

Flat timing of top-route-10 with its eight partitions on the sign-off
exports, both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
   * - func, SS
     - -45.6 ps on the 8 slips (PHY inputs +47.1 ps)
     - +25 ps
   * - func, FF
     - +73 ps
     - +4.0 ps, at PHY inputs (-5.2 ps in flat-reports-4)
   * - shift, SS
     - +762 ps
     - +32 ps
   * - shift, FF
     - +876 ps
     - +11 ps

``make check-targets`` on these runs: insertion 425.3 ps (595), through
the divider 450.3 ps (714), skew across partitions 59.8 ps (100), PHY
flops 240.2 ps from the top's pin (250).

Not run
-------

The release runs on these layouts are recorded in release-2.rst. The DRC
of both levels judged its sampled windows only, as in every run.
