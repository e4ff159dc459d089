First placement of the lane partition
=====================================

This run took the partition from its first synthesis through detailed
placement with the flow's default synthesis settings: the kit's ABC speed
script, Kogge-Stone carry trees and no full-adder map. It decided that these
settings stay, because the partition closed setup at the slow corner with
margin, and that the outline rule of the specification (53% of the free area)
gives a partition close to the plan's 116 x 100 um.

Outline
-------

The floorplan measured 4,538.6 um2 of synthesized cells. The two SRAM
columns (16.72 x 84 um each, with a 2 um halo toward the logic and below)
keep 3,220 um2 out of the free area, so the core must hold
4,538.6 / 0.53 + 3,220 = 11,783 um2. At the aspect of the plan (1.16) that is
a core of 116.208 x 101.520 um on the row and track grids, and a die of
118.368 x 103.680 um with the 1.08 um margin. The free-area utilization came
out at 0.529.

Results
-------

The timing-driven global placement raised its target density to 0.80 by
itself, since scan flops, scan ties and placement padding fill more of the
free area than the synthesized cells do::

    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    FLOW 4_detail slow corner: setup WNS 0.000 ns, TNS 0.000 ns, hold 0.011 ns; fast corner hold -0.015 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 37,183
   * - cell area
     - 4,806.5 um2
   * - worst setup slack, slow corner
     - +0.171 ns
   * - worst hold slack, slow corner
     - +0.011 ns
   * - worst hold slack, fast corner
     - -0.015 ns

The worst setup paths run inside the classifier, from the block class
register to the error counters, with 11 to 12 cells of logic. The port paths
keep at least 187 ps (phy_slip) to their budgets.

Not checked
-----------

Clocks are ideal, so hold is not repaired and the figures rest on the SRAMs'
typical-only view with its 10% derate. They are estimates until the clock
tree is built.
