First placement of the top level
================================

The first top-level run stopped in detailed placement. The floorplan had put
hard placement blockages over the channels between the partitions, but the
tap cell stage still cut rows there and placed end caps in them. The detailed
placer counts a cell under a hard blockage as off its rows::

    [WARNING DPL-0004] Placed in rows check failed (4608).
     PHY_EDGE_ROW_100_2_Left_1913
    [ERROR DPL-0033] detailed placement checks failed.

Cause and fix
-------------

The row segments in the channels are 4.2 um wide (an 8.2 um channel less a
2 um halo on each side) and those in the side margins beside the partitions
3 um. The blockages were removed, and the tap cell stage now drops every row
narrower than 5 um (``tap_row_min_width`` in the top's setup). No row, and so
no cell, is left in the channels, which keeps the top's cells in the spine and
the margins as the floorplan intends.

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed placement
     - Worst setup slack, slow corner
   * - top-place-1
     - stopped on DPL-0033
     - -0.041 ns after global placement
   * - top-place-2
     - legal
     - +0.011 ns

Not checked
-----------

The partitions are timed by views of their placed database with ideal clocks,
so the top's figures are estimates until both levels have clock trees. In
top-place-2 the combinational clock on the AXI clock mux still had no setup
uncertainty; the constraints now give it 60 ps.
