Rebuilt top with the fixes of the first full sign-off
=====================================================

Run top-route-2 built the top by ``make signoff`` in a clean clone, from
synthesis on commit dd4006d (RTL with the record constants) and from the
detailed placement on 987401f (the margins' placement group dropped before
detailed placement), with the partition's views of lane-signoff-3. The
stages from the floorplan to scan stitching were kept from dd4006d: the
only change of the top's setup between the two commits is a hook on
``detailed_placement``, which those stages never call, so their input
hashes were brought up to date by hand. The final stage and the GDS ran on
235420b, whose flow reads the routed layout directly (the hold ECO is not
on that path).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold, SS
     - Worst hold, FF
   * - placed (4_detail)
     - +4 ps
     - +12 ps
     - 0 ps
   * - after the tree and its repair
     - +24 ps
     - +13 ps
     - +13 ps
   * - after global routing and its repair
     - -66 ps (one endpoint)
     - +13 ps
     - +3 ps
   * - routed, extracted (6_final)
     - -16 ps (two endpoints)
     - +11 ps
     - +7 ps

The flow's hold figures leave the AXI clocks out. The columns' spine flops
came within 21 ps of their partitions' mean arrival (441.5 to 448.0 ps) and
the AXI registers at 512 ps. With the margins' group, the south margin held
only taps and the PHY port buffers after scan stitching, and scan stitching
gave ``scan_in[8]`` and ``scan_in[9]`` their port buffers.

Detailed routing took 2 h 23 min on 8 threads, against 66 minutes in
top-route-1, and reached no marker in its fifth iteration (12,117, 1,578,
832, 19, 0). Its setup misses are the port paths of ``scan_in[2]`` to the
partition's scan input, 16 ps over at SS. The GDS is 109 MB; the final
stage and GDS took 4 minutes.

The hold ECO (``make eco-ltm_top``) was not run on this layout, because a
second detailed routing of the top did not fit in the time left.
