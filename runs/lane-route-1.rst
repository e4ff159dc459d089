Partition SRAM pins off the routing tracks
==========================================

The first detailed route of the partition (run lane-route-1, on the flow of
commit 50d074f with the new clock and route stages, before the scan chains
were stitched) stopped in its first iteration::

    [WARNING DRT-0418] Term u_ring/u_sram/u_macro/rd_out[0] has no pins on routing grid
    ...
    Failed to find a path between pin u_trace_fifo/g_bank\[0\].u_sram/u_macro/wd_in[49] and source aps
    [ERROR DRT-0255] Maze Route cannot find path of net u_trace_fifo/g_bank\[0\].u_sram/net7205
        in worker of routeBox ( 91770 87780 ) ( 95760 91770 ).

Cause and fix
-------------

Every signal pin of all three SRAMs drew DRT-0418 (264 on the ring SRAM, 136
on each trace SRAM). The floorplan placed the SRAMs flush with the core's
edges by ``setLocation``, which left their M4 pins between the M4 tracks, and
the router could not reach some of them. The floorplan now places each SRAM
with ``place_macro``, which snaps its pins onto the tracks, after lowering it
by one M4 pitch so that the snap cannot lift it out of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - after the fix
   * - SRAM signal pins on an M4 track (ring, trace, trace)
     - 0, 0, 0
     - 267, 139, 139 (the two supply pins of each stay off the grid)
   * - detailed route
     - stopped on DRT-0255
     - see lane-route-2

The ring SRAM's bounding box moved from (1.080, 14.280) to (1.080, 14.256) um.
