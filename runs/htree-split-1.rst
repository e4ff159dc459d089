Top H-tree with one branch per buffer (htree-split-1)
===================================================

The slips of top-route-10 miss by up to 38.0 ps at SS, and the clock takes
162 ps from the top's pin to the partition pin of b0 at global routing.
The path has four buffers of the top: the trunk buffer beside the pin, a
centre buffer that drives both halves of the H-tree (250 um of wide wire),
a west or east buffer that drives two taps and two column buffers, and a tap
buffer that drives the pins of both partitions of its column.

Four variants of the top's clock tree were built from the detailed placement
of top-route-10 (``4_detail``, commit 33fae1b with the clock script
changed), through the clock tree, the clock repair, the four hold sessions
and global routing, 4 threads each, two side by side. A scratch session read
each global routing at SS in functional mode with its parasitics estimated
from the routing guides. The partition views were those of lane-route-7.

* A: no tap buffers, so the west and east buffers drive the partition pins.
* B: as A, with ``BUFx24`` for the west and east buffers.
* C: every buffer drives one branch alone. Two centre buffers, one for
  each half, four west and east buffers, one for each column, and two tap
  buffers for each column, one for each partition pin.
* D: as C, with one tap buffer for both partitions of a column.

Results
-------

.. list-table:: Global routing at SS, functional mode (ps)
   :header-rows: 1

   * - Variant
     - slips, worst to best
     - clock at the partition pins
     - worst setup, all paths
     - hold at FF
   * - top-route-10
     - -29.7 to -22.0
     - 154.6 to 162.2
     - -30
     - +11
   * - A
     - -44.4 to -28.4
     - 161.1 to 176.9
     - -44
     - +3
   * - B
     - -49.6 to -30.9
     - 163.0 to 182.1
     - -50
     - +3
   * - C
     - -9.7 to -4.0
     - 137.0 to 141.7
     - -10
     - +15
   * - D
     - -13.2 to -6.7
     - 139.7 to 145.7
     - -13
     - +15

Without the taps, the west buffer drove 97 fF, and the slew at the
partition pin of b0 rose to 201 ps, with 64 ps on the wire alone::

   97.4   78.4   45.8  112.8 ^ clock_west_buffer/Y (BUFx16f_ASAP7_75t_SL)
         201.1   64.1  176.9 ^ u_lane_b0/core_clk (ltm_lane)

The wire's resistance dominates there, so the repeaters stay. In C each
stage is lighter::

   22.3   24.3   22.8   28.0 ^ clock_trunk_buffer/Y (BUFx16f_ASAP7_75t_SL)
   27.5   28.7   35.8   63.7 ^ clock_centre_west_buffer/Y (BUFx16f_ASAP7_75t_SL)
   19.9   24.1   37.6  101.3 ^ clock_west_buffer_0/Y (BUFx16f_ASAP7_75t_SL)
   13.9   18.2   29.4  130.7 ^ clock_tap_buffer_0_north/Y (BUFx16f_ASAP7_75t_SL)
         28.2    7.3  138.0 ^ u_lane_b0/core_clk (ltm_lane)

against 39.0 ps for the shared centre buffer, 46.1 ps for the west buffer
and 37.9 ps for the shared tap buffer in top-route-10.

Variant C went into the top's clock script (6d67a08) with the partition's
slip change of lane-slip-probe-1. These figures come from global routing
and are not sign-off figures. Cell swaps in a scratch session on these
layouts were not used, since a swap drops the estimated parasitics of the
nets at the swapped cell.

Routed
------

In signoff-run-4 the first global routing of the top with variant C
stopped at once::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (326, 209) usage=65440 limit=3400

A scratch global routing of the same database without the constraints
disabled the wide rule of ``clock_west_1`` to relieve congestion. The
buffers of each pair stood in one place, so the wide nets of column 1's
taps and branch met in the same routing cells. The pairs now stand 2 um
apart along the spine and the tap buffers 5 um either side of its centre
line (0c0c520), and global routing then passed.

After detailed routing and extraction (top-route-11) the gain is gone.
The stages read at SS:

.. list-table:: Routed stage delays to partition b1 or b0 at SS (ps)
   :header-rows: 1

   * - Stage
     - top-route-10
     - top-route-11
   * - trunk buffer
     - 20.8
     - 21.0
   * - centre buffer with its branch wire
     - 42.4
     - 43.3
   * - west buffer with its branch wire
     - 54.6
     - 57.0
   * - tap buffer with its wire
     - 40.5
     - 39.3

The routed H-tree nets of top-route-11 carry 1.3 to 2.3 kOhm in their
extracted parasitics (``clock_west_1`` 1,637 Ohm and 12.9 fF over about
62 um), like those of top-route-10 (``clock_west`` 2,313 Ohm), so the
wires' resistance and not the buffers' load sets these stages, and the
estimate from the routing guides does not see it. Where that resistance
lies, by layer and via, was not examined. The slips of top-route-11 gain
about 17 ps, nearly all of it from the partition's slip path.
