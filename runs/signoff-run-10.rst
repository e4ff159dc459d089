Rebuild with the RTL repairs (signoff-run-10)
=============================================

Run signoff-run-10 rebuilds both levels after the RTL repairs of the
descrambler, trace FIFO, trigger unit, AUX decoder and correlator, in a
new clone of the main line with an empty ``build/`` folder. It is not one
uninterrupted ``make signoff``:

- The partition was built to GDS and views from commit b7df223 (03:44 to
  05:06 UTC), with the top's units still being repaired. Synthesis now
  reads and hashes only the files that a level's design file lists, so
  the top's later commits left the partition's stages standing.
- ``make signoff`` was then started from commit 9a1b955 at 05:54 UTC. It
  found the partition built, ran the partition's sign-off (lane-signoff-15)
  and built the top. The clone was moved to later commits during the run
  (the testbench's chained runs, documents and pending list); no layout
  input changed.
- The top's global routing took 47 minutes, against about 4 minutes
  before, and the run was stopped at 07:25 while the stage, which had in
  fact just finished, seemed stuck. The orphaned detailed routing went on,
  and the top's remaining stages and its sign-off were run by hand with
  the commands of ``scripts/signoff.sh``.

Outline
-------

The repaired RTL synthesizes to 32,440 cells (7,022 um2) in the partition,
against 31,521 (6,772 um2), most of it the descrambler's second table set
(736 flops) and the trace FIFO's pair reads. At the specification's 53%
starting utilization the floorplan gives::

    FLOW core 114.048 x 99.360 um, die 116.208 x 101.520 um
    FLOW free-area utilization 0.529

which is 11,797 um2 against the locked 11,400 um2, and a top of 501.552 x
243.540 um (122,148 um2 against 118,000 um2). Both goals are pending.

Top size
--------

The trigger unit's queue of 64 entries read through a multiplexer took
the top to 46,099 synthesized cells. A 48-entry shift register, first
without and then with explicit entry enables (one clock gate for each
entry), gave 45,680 and 44,213 cells, of which sign-off counts 40,408
without buffers and ties, within its 42,000.

Top global routing
------------------

A probe of two congestion iterations on the top's ``5_5`` database read
390 overflows, on M6 (279) and M7 (86), all in the global-routing cells
just inside the north edge of link A's partitions, where the partitions'
spine pins (M5, 0.2 um deep) now fall in a cell that lies wholly inside
the partition (capacity 0)::

    violation type: Horizontal congestion
        srcs: net:net13983 net:lane_scan_link\[3\] net:net14155
        comment: capacity:0 usage:3 overflow:3
        bbox = (438.9000, 106.0200) - (439.4700, 106.5900) on Layer -

The stage's 100 congestion iterations cleared them in 47 minutes, and the
stage ended with setup +8 ps and hold +15 ps (``FLOW 6_1_groute``). A
``-grid_origin`` of 1.2 um changed nothing in the probe. Moving the
partitions by one row (a PHY margin of 5.40 um) would put the pins in a
cell that reaches outside the partition, as on the 1.2 layouts; it was not
tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition build (lane-route-12)
     - global routing setup +11 ps; final stage setup +8 ps, hold +32 ps at
       SS and +9 ps at FF; detailed routing 0 violations
   * - partition sign-off (lane-signoff-15), 3 threads
     - lock, size, structure, design, placement, LVS, equivalence, grid,
       parasitics, electrical, slack (36 of 36), corners, crossings,
       macros, exceptions, constrained and sdc passed; clocks failed on
       the slip flop's clock-pin slew (91.2 ps at TT against 60 ps, in
       func and shift, 1 of 4,983 pins; 55.8 ps in lane-signoff-14); the
       DRC windows (about 40 minutes each on the loaded machine) and the
       remaining checks were still running when the session ended, so no
       verdict
   * - top build (top-route-16), 12 threads
     - global routing 47 min, setup +8 ps, hold +15 ps; detailed routing
       0 violations; the threshold-voltage swap took 1 cell; final stage
       setup -10.1 ps, TNS -43 ps, hold +7 ps at SS and +1 ps at FF
   * - top sign-off, flat timing, Liberty check, targets, views,
       gate-level simulations
     - not run

The top's final stage misses setup on five slips from the pin::

    phy_a0_slip -10.1    phy_a1_slip -8.1    phy_b0_slip -7.7
    phy_b1_slip -7.7     phy_b3_slip -2.7

Release 1.2 met them by 8.3 ps in sign-off (top-signoff-15). The
partitions are 2.16 um wider and their columns 124.416 um apart instead of
122.256 um, so the trunk to the outer columns is longer; the slip's window
comes out of that trunk (specification, Port budgets). This was not worked
on.

CI from a clean clone of de0b775 with an empty HOME passed 8 of 8 in
4,202 s, on a machine loaded by this run; the lane's mutants left a
survivor in the trace FIFO's pair read (README, Open).

