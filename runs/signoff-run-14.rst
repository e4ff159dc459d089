signoff-run-14
==============

This run carries the merge nodes' bound, which lets a busy node pass its
inputs' bounds to the next node, into the RTL and lays out both levels on
it from an empty ``/var/cache`` build folder.

Merge bound
-----------

Every node now gives the next node's chain input a bound: the stamp in its
output register while that holds a record, else the least of its heads and
of its empty inputs' horizons, in two register stages (specification,
section Horizons). The RTL went through three versions in this run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Bound
     - Top cells (without buffers and ties)
     - At placement, inside the spine
   * - 5582065, 32d3a82
     - least of output register, heads and horizons, one register
     - 45,753 (41,257)
     - column 0 bound -138.4 ps (28 levels, already SLVT), top-place-11
   * - dbe1e03
     - the same, with a register after the first level of pairs
     - 46,785 (42,233, over the size limit of 42,000)
     - every merge path met (+4.2 ps), top-place-12
   * - e5727fc
     - output register's stamp while it holds a record, else the least
       input candidate, two registers
     - 45,921 (41,710)
     - see below

The bench scenario ``merge_aux_pair`` plays two-byte requests on both AUX
lines at 1,253 ns a bit, line B 1,128 ns behind line A, under 0.909 trigger
records a cycle. Run alone (Verilator, seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - Figure
     - de1a85c (former merge)
     - 5582065
   * - trigger records offered
     - 47,070 / 47,069 / 47,075
     - the same
   * - lost (``TRIG_DROPS``)
     - 698 / 697 / 689
     - 0
   * - most fired and not delivered
     - 2,694 / 2,693 / 2,685
     - 1,469 / 1,468 / 1,469
   * - worst hold of a trigger record
     - 2,743 / 2,743 / 2,733 cycles
     - 1,624 cycles

On the final RTL (e5727fc), the scenario is run by the top's bench
(bench-7, below).

The merge node's unit bench (``make merge-unit``) now runs the column 3
node and the west node and checks the bound in every cycle against the
rule as built. Copies of the node that fail it: the bound without the
output register, the bound from horizons only, the live flag ignoring a
retired horizon, the chain input ignoring its live flag or keeping its
former horizon (run on Verilator at 5582065, against the one-register
bound), and, against the final bench, the one-register node of 32d3a82,
the all-candidate two-stage node of dbe1e03, a live flag that skips the
new register (case 4) and a node that never takes the output register's
stamp (case 5).

The Murphi merge models (``make model``) first chained two nodes with the
bound of 5582065 (model-1: messages 8,266,717 states in 132 s, link
2,177,132 states in 199 s), and then with the bound as built: the least of
the input candidates in a first register, the output register's stamp or
that least in the second, the chain horizon as the third flop (model-2:
messages 2,915,744 states in 45 s, link 539,029 states in 37 s, trace FIFO
8,520,264 states in 61 s; 32 planted faults caught). Both merge models were
cut down to stay under five minutes (the protocol models document gives the
sizes). Two link faults of the first form, the least without the heads and
the horizon in place of a head, pass the link model as built, since the
least is used only when the output register stayed empty although it could
load, and then no head was eligible; they were taken out of its list. The
stall figures as built are 3 cycles without a releasable record (2 fails)
and 5 ready cycles without a transfer (4 fails).

Partition (lane-route-16, lane-signoff-19)
------------------------------------------

The build folder was empty, so the partition was built again from 5582065
(``make gds-ltm_lane views-ltm_lane views-early-ltm_lane
FLOW_THREADS=8``), with the inputs of lane-route-15: 1 h 24 min to its
views, detailed routing 48 min with no violations, die 115.344 x 100.440
um. The flow's summaries repeat lane-route-15: +20 ps of setup after
global routing, and +23 ps of setup, +28 ps of hold at SS and +10 ps at FF
in the final stage.

Its sign-off (lane-signoff-19, four threads, started at ec69c34; the
bench ran through the top with the merge node of 32d3a82) gives::

    PASS  clocks       slew/func/TT 43.367 ps (at most 60); port skew 0.013913 ns at SS
    PASS  ir           VDD 0.38471 %, VSS 0.39086 % (at most 1)
    PASS  mutants      all 93.3 %, control 85.0 % by the design's own bench alone
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.6 ps at SS and hold +9.7 ps at FF, power 30.8 mW; lane-signoff-18
read +22.9 ps and +10.6 ps on lane-route-15, whose wires differ slightly
(193,821 um against 193,778 um).

Top placement
-------------

The die stays 543.024 x 241.380 um (131,075 um2). Six placements were
judged at the detailed placement stage, reading the worst path of each
pair of units inside the spine at SS on estimated wires (the PHY inputs,
timed against an ideal clock there, are left aside):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, floorplan
     - Worst inside the spine
   * - top-place-9
     - one-stage bound, no windows
     - -303 ps, column 2 node spread over the SRAM aisle
   * - top-place-10
     - windows over each column's whole spine
     - stopped, GPL-0301 at 175%
   * - top-place-11
     - one-stage bound, 60 um windows for columns 0 to 2
     - -138 ps, column 0 bound (28 levels)
   * - top-place-12
     - two-stage bound over all candidates, windows
     - -105 ps, hub read data; merge met
   * - top-place-13
     - e5727fc, windows for columns 0 to 2
     - -173 ps, hub read data; merge met
   * - top-place-14
     - e5727fc, no windows
     - -204 ps, column 2 node spread again
   * - top-place-15
     - e5727fc, window for column 2 only
     - -16 ps (AUX B FIFO), hub -11 ps, merge -2 ps

Global placement counts every region as taken for the cells outside it,
so each window takes spine rows from the other units; with three windows
the hub spread from the AXI slave at the west end to the aisle of the SRAMs
(500 ps of wire buffers on its read data).

Top builds
----------

``make gds-ltm_top`` was started three times in this run:

.. list-table::
   :header-rows: 1

   * - Build
     - Placement
     - Result
   * - top-route-20
     - top-place-11 (the bound's first version)
     - -393 ps after the tree, -166 ps after its repair (TNS -16 ns);
       global routing stopped after 65 min on GRT-0228
   * - top-route-21
     - top-place-13
     - the clock stage stopped on a clock gate without a clock net
       (mended in 89c0957); on the second try five of the tree builder's
       cloned clock gates in the hub and the correlator (175 registers)
       had no clock net after the tree, and the build was stopped
   * - top-route-22
     - top-place-15
     - -462 ps after the tree (TNS -12.7 ns), -454 ps after its repair
       (TNS -1.9 ns); read alone at SS, AUX B FIFO ``head_entry`` to
       ``rec_fields`` -187 ps, the timestamp's ``busy`` into the
       correlator -67 ps, the count into the horizons -44 to -47 ps;
       global routing ran 29 extra iterations in about 85 min, then
       disabled the non-default rule of the trunk net ``clock_east_2``
       (GRT-0273) and began 30 more, and was stopped after 95 min

Global routing now runs 30 congestion iterations with congestion allowed
and reads the total overflow from the router's final report
(``flow/ltm_top/groute_overflow.tcl``). On top-place-11 it did not get
that far::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (184, 192) usage=65439 limit=3300
    Error: global_route.tcl, 43 FLOW ERROR: global routing overflows: GRT-0228

The routing cell (184, 192) lies at x = 104.9 um, y = 109.4 um (cells of
0.57 um), at the spine pins along the north edge of partition A0, where
top-sram-groute-1 had stopped on its last two overflows at A2 and A3. The
usage figure is an underflow of a 16-bit count, so this is a router error
rather than a measure of demand. A probe with the router's other engine
(``global_route -use_cugr``) on the same database routed in 113 s with
44,507 nets overflowing (total wire overflow 106,733, bottleneck on M4 in
the spine); it is not in the flow.

On top-place-15 (top-route-22) the 30 iterations did not bound the stage
either: after the 29th the router dropped the non-default rule of the
trunk net ``clock_east_2`` and started its iterations again, as it had in
top-route-19 with 100 iterations. The congestion at the east end's trunk is
therefore part of what keeps the stage from ending, beside the spine pins.

``make check-groute-bad`` routes the placed partition with 95% of its
tracks taken away and expects the overflow check to stop it: it stopped
with an overflow of 176,598.

Not run
-------

The top's layout to its end, its sign-off, flat timing, the Liberty check,
the target checks, the port budgets, gate-level simulation of the top, the
top's views and the layout picture. CI was not run on the final commit in
this run.
