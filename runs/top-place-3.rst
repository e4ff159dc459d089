Partition views without a clock tree
====================================

The top's placement times the partitions by the timing views that
``write_timing_model`` writes from the placed partition. In top-place-2 the
paths out of the partitions showed slacks larger than a clock period, because
every output of a partition arrived about 1.1 ns before the clock edge::

    (core_clk ^) r 133.20:-1098.71 f 131.47:-1100.65     report_arrival u_lane_b3/rec_valid
    -1143.33 -1143.33 ^ u_lane_b3/phy_slip (ltm_lane)
            1429.42   slack (MET)

Cause and fix
-------------

The view's clock pin carried a maximum clock tree path of 1,246 ps. The
partition has no clock tree yet, so its arcs are timed with an ideal clock,
but the model writer measured the unbuffered branches behind the inserted
clock gates, each of which drives a hundred flops or more. The top took that
path off every arc of the partition. The abstract stage now writes the clock
tree path as zero in each view until the clock tree is built, and fails if a
view does not hold exactly one minimum and one maximum path.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - arrival at u_lane_b3/phy_slip
     - -1,143 ps
     - +103 ps
   * - slack of phy_b3_slip
     - +1,429 ps
     - +183 ps
   * - worst setup slack, slow corner
     - +0.011 ns
     - +0.006 ns

With the views corrected, a PHY word reaches the partition's pin 24 ps after
the top's 650 ps budget (port, buffer in the margin and wire), within the
30 ps that the partition's 680 ps budget allows. rec_ready reaches the
partition 175 ps after the clock, well inside its 450 ps budget.

Not checked
-----------

The core_clk pin of each view still shows the whole unbuffered clock load
(1.3 pF), which only matters once the top's clock tree is built. Both levels
run with ideal clocks, and the figures rest on the SRAMs' typical-only view,
so they are estimates.
