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
-34 ps of setup at SS and -27 ps of hold at FF (b11: -34 and -26 ps).
The flow's global routing stage stopped after 1 h 44 min (GRT-0116) with
2 overflows, both in the capacity-0 routing cells at the spine pins of A2
and A3 (``lane_scan_link[2]``, ``[3]``) that signoff-run-10 describes, not
near the SRAMs. A scratch rerun of the same stage with 30 iterations and
congestion allowed ended with no overflow in 49 min, and after its repair
read -5.9 ps of setup at SS (``u_hub/rdata[23]``), TNS -8 ps, hold +26 ps
at SS and +13 ps at FF, +15.7 ps of hold at the SRAM pins at FF, slips
+38.0 to +42.4 ps, and SRAM clock pins at 50.6 to 52.9 ps of slew. That
rerun's settings are not in the flow. Detailed routing was not started.

Two findings for the next build. Without the slip port buffers, the slip
ports are driven by an AND gate, which the sign-off command's electrical
check of port buffers will fail; a NAND2 with an SLVT inverter at the
port cost 1.5 to 2.6 ps at global routing against the bare gate. Three
gated correlator leaves were estimated at 93 to 111 ps of slew in this
run, which did not yet have the top's new leaf split.

Not run
-------

The top's build, sign-off, flat timing, Liberty check, target checks and
port budgets; the top's rtl check on the RTL that keeps merged and
constant bits out of registers; CI.
