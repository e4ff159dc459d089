signoff-run-13
==============

Both levels were built from an empty ``/var/cache`` build folder: the
partition from fc0826e (``make views-early-ltm_lane``, then
``make gds-ltm_lane views-ltm_lane FLOW_THREADS=7``), and the top from
8e1ceb0 with the repaired merge node, after four placement runs
(``make place-ltm_top``, then ``make gds-ltm_top FLOW_THREADS=10``).
The partition was signed off at 3cbae41 with the new bench scenarios
(``signoff run signoff/ltm_lane.toml -j 3 --record``). No layout input of
either level differs between those commits and the current one.

Partition (lane-route-15, lane-signoff-18)
------------------------------------------

The partition's inputs are those of lane-route-14, and the build repeats
it: 31,810 synthesized cells (6,921 um2), die 115.344 x 100.440 um, 1 h 27
min to its views at seven threads (detailed routing 50 min, no violations).
The flow's own summaries: after global routing +20 ps of setup and +27 ps
of hold at SS, +12 ps at FF; final stage +22.9 ps of setup, +27.3 ps of
hold at SS and +10.9 ps at FF.

Its sign-off (lane-signoff-18, three threads, at 3cbae41, 4 h 19 min on a
machine shared with the top's builds and CI)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       slew/func/TT 38.363 ps (at most 60); port skew 0.013254 ns at SS
    PASS  drc          3 of 3 items passed (the deck on 36 of the die's 132 windows)
    PASS  mutants      100 % all, 90 % control (93.3 % and 85.0 % by the bench alone)
    PASS  goals        die_area_um2 11585 (at most 11870)
    SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.9 ps at SS and hold +10.6 ps at FF, IR drop 0.39%, workload
power 30.8 mW, coverage 98.8% of lines and 96.9% of branches.

Top placement
-------------

The die is 543.024 x 241.380 um (131,075 um2), inside the outline goal
of 131,180 um2. The slips keep their port buffers, which sign-off's
electrical check requires, and each slip's port buffer and ``scan_en``
gate is SLVT.

The first placement (top-place-4) spread the spine's units along the spine
out of order. The trigger unit's flops sat at x = 83 um and its drop
counter at x = 28 um, while its queue's SRAMs stand at x = 496 to 542 um, so
a trigger crossed the die twice on its way through the queue's full flag
to the drop counter. The stream output sat 160 um from ``rec_ready``.
Figures at placement, with
ideal clocks and placement parasitics, from the same probe for each run:

.. list-table::
   :header-rows: 1

   * - Path
     - top-place-4
     - top-place-5
     - top-place-6
     - top-place-7
     - top-place-8
   * - trigger to drop counter
     - -110.6 ps
     - -58.1 ps
     - -238.8 ps
     - +36.3 ps
     - +17.9 ps
   * - ``stream_count`` and its clear
     - -127.3 ps
     - +15.0 ps
     - -77.3 ps
     - +129.9 ps
     - +56.3 ps
   * - worst merge node path
     - -107.7 ps (column 0)
     - -211.3 ps (column 3)
     - -855.2 ps (column 2)
     - -125.6 ps (column 2)
     - +6.3 ps (column 0)
   * - hub read data
     - +213.9 ps
     - +59.7 ps
     - -343.9 ps
     - +26.0 ps
     - +3.5 ps

A trial that fenced the trigger unit east of column 3 and in the SRAM
aisle (top-trigger-region-1) put the spine's units in order in global
placement, but the detailed placer stopped (DPL-0036) on 2,418 cells that
had no room outside the fence. The flow therefore keeps a group of the
east end of the record path (the trigger unit's logic outside its queue,
the column 3 merge node and the stream output) in global placement only,
and drops it, like the PHY margins' group, before detailed placement.
With the SRAM aisle in the group's region (top-place-5) the merge node and
the stream output were drawn into the aisle. With the spine alone
(top-place-6) the group lost its flops, since the scan stage replaces each
flop by a new instance outside any group; its cells now join it again
before every database write (top-place-7). In top-place-7 the column 2
merge node, kept out of the east end, sits partly in the aisle; it is the
worst internal path at placement. With the region from the middle of
column 3 (top-place-8, a trial build beside the main one) every spine unit
sits in the spine in the order of the record path, and every internal path
meets timing at placement; the worst paths left are the PHY inputs, which
read -151 ps against an ideal clock in every top placement and are set by
the tree.

The main build went on from top-place-7, whose flow is that of 8e1ceb0.
top-place-8 is the flow of the current commit; its build was started from
its placement beside the main build. The comments of the floorplan script
changed after that placement, so its floorplan stage's input hash was
written again by hand rather than placing again; no command changed.

Top build (top-route-18, top-route-19)
--------------------------------------

The main build went on from top-place-7 at ten threads. The flow's own
summaries::

    FLOW tree slow corner: worst setup slack -0.459 ns, TNS -65.160 ns
    FLOW 5_cts slow corner: worst setup slack -0.213 ns, TNS -16.984 ns, worst hold slack -0.089 ns; fast corner hold -0.064 ns
    FLOW hold slow func after: worst setup slack -0.219 ns, worst hold slack 0.017 ns

Every path below -50 ps at that point (read with the flow's hold session
settings, one corner, estimated wires) starts and ends in the column 2
merge node: its heads and horizons to the clock-gate enables of its head
registers (-219 ps), to its heads (-148 ps) and to its output register
(-139 ps). The slips read -29 to -34 ps there on estimated wires. Global
routing ran for 1 h 33 min without a result and was stopped, since
top-place-8 had met these paths.

The trial build from top-place-8 (top-route-19, four threads) read::

    FLOW tree slow corner: worst setup slack -0.330 ns, TNS -12.080 ns
    FLOW 5_cts slow corner: worst setup slack -0.043 ns, TNS -0.279 ns, worst hold slack 0.014 ns; fast corner hold -0.035 ns

Its global routing was still in its congestion iterations after 1 h 35
min, when this record was written (the router had dropped the non-default
rule of the clock net ``clock_east_2`` to ease congestion, GRT-0273).

Not run
-------

The top's sign-off on a layout, flat timing, the Liberty check, the
target checks, the port budgets, gate-level simulation of the top, the
views and the layout picture. The top's bench, coverage and mutants were
run on their own (bench-6).
