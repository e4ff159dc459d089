signoff-run-12
==============

The partition was built from an empty folder at 5df823f and signed off at
80ca510 (the same partition inputs plus the bench run `scr_poly_reload`),
in /var/cache build folder b12: `make views-early-ltm_lane`, then
`make gds-ltm_lane views-ltm_lane FLOW_THREADS=7`, then
`signoff run signoff/ltm_lane.toml -j 4 --record`. The top was not built
in this run. Its new floorplan with the trigger queue's SRAMs was taken to
global routing on the partition views of signoff-run-11
(top-sram-groute-1, below).

Partition (lane-route-14, lane-signoff-17)
------------------------------------------

The descrambler now builds its tables eight rows a cycle with a shift and
a conditional XOR of the taps, instead of one row a cycle from a sum over
23 rows, and the trace FIFO takes its depth from a parameter.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-13 (signoff-run-11)
     - lane-route-14
   * - Synthesized cells
     - 32,437 (7,022 um2)
     - 31,807 (6,921 um2)
   * - Die
     - 116.208 x 101.520 um, 11,797 um2
     - 115.344 x 100.440 um, 11,585 um2
   * - Setup, hold (sign-off)
     - +20.0 ps, +9.2 ps
     - +22.9 ps, +10.6 ps
   * - Power, workload
     - 31.6 mW
     - 30.8 mW

The flow's own summaries: after the tree +21 ps setup and +31/+14 ps hold
(SS/FF), at global routing +20 ps, +27 ps and +12 ps. The partition took
1 h 23 min from synthesis to its views.

Sign-off (lane-signoff-17, 2 h 0 min with four threads)::

    FAIL  goals        1 of 2 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row ltm_lane:goals:die_area_um2: remove the row
    SIGNOFF FAIL ltm_lane (not signed off): 27 passed; failed: goals; ...

Every check passed, the outline goal among them (11,585 um2 against the
locked 11,870 um2); the failure is the pending row, written for the old
outline, which nothing failed under any more. The row is removed, and
`signoff run --only size,placement,goals` then passes on the same build.
A full run without the row was not made, so the partition has no SIGNOFF
PASS line yet. Mutants 93.3% (all) and 85.0% (control), coverage 98.8% of
lines and 96.5% of branches, DRC on 36 of 132 windows.

Top floorplan with the trigger queue (top-sram-groute-1)
--------------------------------------------------------

The trigger unit's 2,048-record queue has eight ``fakeram_256x64``. They
stand in two columns east of partition column 3, two above and two below
the spine in each, with an 8.1 um aisle of rows between the columns that
their pins face. The die grows from 501.552 to 546.480 um wide
(133,090 um2 on the partition views of signoff-run-11). The SRAM pairs are
clocked from leaf buffers of their own, and the slips' port buffers are
removed after ``buffer_ports``.

Placement and the tree passed; after the tree's repair the flow read
-34 ps of setup at SS and -27 ps of hold at FF. Global routing then
stopped after 1 h 44 min on congestion (GRT-0116) and wrote
6_1_groute_failed.odb. The congestion map was not read in this run, so its
place is not known; the SRAM aisle, whose eight macros bring about 140
pins each into 8.1 um, is the first suspect. Detailed routing was not
started.

Not run
-------

The top's build, sign-off, flat timing, Liberty check, target checks and
port budgets; the top's rtl check on the RTL that keeps merged and
constant bits out of registers; CI.
