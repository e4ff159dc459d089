signoff-run-15
==============

This run shortens CI, gives the top's spine more height and its merge
nodes a place each, stops the top's clock stage on an unclocked register,
and builds the top again on the RTL of e5727fc and the signed-off
partition of lane-route-16.

CI time
-------

CI of cdf1694 took 2 h 47 min, and the next submission ran past CI's
three hours. Nearly all of it was the C++ build of the top's bench:
Verilator inlined every run, with the tasks they call, into the process
that dispatches them, and unrolled the 33-phase loops of the lane phase
search at every call. One function of the generated C++ was 134 MB.

.. list-table::
   :header-rows: 1

   * - Figure
     - f4f6a30
     - f436f83
   * - generated C++
     - 149 MB, largest file 134 MB
     - 35 MB, largest file 1.5 MB
   * - Verilator step
     - 168 s
     - 13 s
   * - C++ build at two jobs
     - over two hours beside other jobs
     - 2 min 42 s
   * - CI from a clean clone
     - 2 h 47 min (cdf1694)
     - 26.5 min (ci-check-f436f83), 23.8 min with the counter unit bench
       (ci-check-f41cb46)

Each run is now a process of its own, and the phase loops have a
variable bound. The twelve bench simulations give the same output as
before at seed 1, but for ``ts_start``, whose first run ends two cycles
earlier with one more record delivered; the cause was not traced.

Spine height and node windows
-----------------------------

In top-place-15 the column 1 merge node sat on the column 2 node (median
x = 284 um against its column's middle at 191 um), and 1,218 nets crossed
the spine at x = 312 um, more than its horizontal tracks. The PHY margins
held 108 um2 of cells in 5.13 um each, so they now take 4.05 um (three
rows and the halo), and the spine 32.40 um; the die is unchanged. The
column 1 node has a window like the column 2 node's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-15
     - top-place-16
   * - node medians, columns 0 to 3 (x, um)
     - 75, 284, 318, 477
     - 48, 195, 320, 475
   * - most nets across a spine cut
     - 1,218 at x = 312 um
     - 926 at x = 190 um
   * - other global router engine on 4_detail, total wire overflow (probe)
     - 30,049
     - 8,277
   * - worst path inside the spine at placement
     - AUX B FIFO -16 ps, hub read data -11 ps
     - hub read data -76.7 ps
   * - after the tree and its repair (top-route-22, top-route-23)
     - -454 ps (TNS -1.9 ns)
     - -94 ps (TNS -4.6 ns)

The hub moved east (x = 256 to 511 um), and its read data missed at
placement through a 117 ps wire across it. A trial with a window for the
hub between the column 1 and 2 windows (top-place-17) met every path
inside the spine at placement but one by -1.5 ps (the count into the
column 0 node's horizon), but 1,272 nets crossed x = 312 um again, with
both AUX FIFOs spread from x = 131 to 530 um.

Clock pins after the tree
-------------------------

The tree stage now stops when a register, latch or clock gate has no
driven clock net. Its first build on top-place-16 stopped there: the
tree builder had cloned two clock gates (``clone_1_u_hub/_4313_``,
``clone_1_u_axi/_568_``) and left the clones without a clock, as in
top-route-21. Such a clone now takes its original's clock net right
after the builder and joins its column's balancing. ``make
check-clock-pins-bad`` takes a clock gate of the tree database off its
clock and sees the check stop.

The clones' outputs get no tree of their own: on top-route-23 the net of
``clone_1_u_hub/_4313_`` drives 38 registers over 154 um at an estimated
259 ps, and 45 leaf nets stay over 52 ps at SS. In top-place-17 the
builder cloned 28 gates of the AUX FIFOs, the west node and the
correlator, which were clocked but reached no column root, so their
registers were not balanced.

Worst paths of top-route-23
---------------------------

Read with propagated clocks and placement parasitics on the database
after the hold stages (a probe, not the flow's report):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS
   * - ``u_timestamp/count`` to the column 0 node's horizon
     - -133 ps
   * - ``u_hub/address_seen`` to ``u_hub/rdata``
     - -124 ps
   * - ``u_timestamp/count`` to the west node's horizon
     - -104 ps
   * - ``u_timestamp/count`` to the column 1 node's horizon
     - -101 ps
   * - ``u_hub/write_seen`` to ``u_hub/trig_mask``
     - -72 ps
   * - ``u_aux_fifo_b/head_entry`` to ``u_aux_fifo_b/rec_fields``
     - -68 ps

The timestamp unit sits at the east end (median x = 499 um), and its
count reaches the west node and the column 0 node 450 um away in one
cycle.

Global routing
--------------

Global routing of top-route-23 did not end. After 29 congestion
iterations (about 50 minutes) the router took the non-default rule off
the trunk net ``clock_centre_west`` (GRT-0273) and began its iterations
again, after 59 it did the same for ``clock_trunk``, and the stage was
stopped after two hours in its third round. So the stage's iteration
count bounds a round, not the stage, as in top-route-22.

A probe routed the same database with the rules of all 15 trunk nets
taken off beforehand, with the stage's layers, adjustments and 30
iterations (top-groute-nondr-1). It ended after 27 minutes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 38.5%
     - 2
   * - M3
     - 33.0%
     - 0
   * - M4
     - 42.0%
     - 3
   * - M5
     - 22.5%
     - 0
   * - M6
     - 32.5%
     - 1,934
   * - M7
     - 7.6%
     - 675

The overflow left is on M6 and M7, the layers to which the stage holds
the clock nets that drive no register, with the trunk, and the signal
layers are nearly clear. Where on M6 and M7 it lies was not read: the
congestion report names only five gcells of overflow 1 in the spine.

A second probe also let those clock nets use M4 to M7
(top-groute-nondr-2). It ended after 26 minutes with an overflow of 234
(M4 134, M6 86, M5 13, M2 1), in gcells of overflow 1 along the spine.
The stage held them on M6 and M7 because with M4 to M7 the router once
laid the trunk on M4 and M5 and the slips missed by 65.8 ps (top-route-7).

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk's rules
     - Clock nets that drive no register
     - Held back on M4 to M7
     - Overflow at the end
   * - top-route-23
     - kept
     - M6, M7
     - 20%
     - none reached (rules dropped one a round)
   * - top-groute-nondr-1
     - off
     - M6, M7
     - 20%
     - 2,614 (M6 1,934, M7 675)
   * - top-groute-nondr-2
     - off
     - M4 to M7
     - 20%
     - 234
   * - top-groute-ndr-4
     - kept
     - M4 to M7
     - 20%
     - 231
   * - top-groute-nondr-3
     - off
     - M4 to M7
     - 15%
     - 0 (825 s)
   * - top-route-25
     - kept
     - M4 to M7
     - 15%
     - 0 after 17 iterations

The stage and the routed ECO now give those nets M4 to M7 and hold back
15% there, and the trunk keeps its rules. top-route-25 is the first build
with the trigger queue's SRAMs whose global routing ended: setup -161 ps
at SS (TNS -16.6 ns) and hold -213 ps before the stage's repairs.
Its setup repair read -363 ps on the global routes (TNS -34.2 ns over 653
endpoints, the worst the hub's read data) and was still in its first pass
after 27 minutes when the run was stopped at the end of this round, so
detailed routing was not reached.

Counter and mutants
-------------------

function-3 traced the top's three surviving mutants to the ports (see
its record). ``make counter-unit`` runs the partition's saturating
counters through their top against a model in Verilator and fails on the
overflow mutant of ``lane_sat_counter``, which the top's bench cannot
reach in a run of reasonable length.
