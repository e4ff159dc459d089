Top clock tree: the tree builder's own tree against the planned trunk
=====================================================================

Trials top-clock-1 to top-clock-3 built the top's tree on the placed top of
run top-place-4 (before its scan chains were stitched), with partition views
taken after the partition's clock tree (internal insertion 230 ps at SS).
Arrivals are at the slow corner with estimated wires.

top-clock-1: the tree builder alone
-----------------------------------

``clock_tree_synthesis`` over the whole top put the eight partition pins and
the 98 clock gates on one macro tree and balanced the registers to it::

    core_clk   342.63 .. 713.69 network latency (371 ps of skew)
    axi_clk_mux 872.85 .. 1019.87 network latency
    [INFO RSZ-0046] Found 3293 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4678 hold buffers.
    FLOW 5_cts slow corner: worst setup slack -0.047 ns, ...; fast corner hold -0.467 ns

The divider sat at the die's south-west corner, 180 um of wire from the
clock that fed it, so the AXI tree started 380 ps late.

top-clock-2 and top-clock-3: the planned trunk
----------------------------------------------

The clock file now builds the plan's tree itself: a BUFx12f at the south pin,
one at the spine centre, one for each half, and one tap for each column. The
partition pins hang on the taps. The column's spine flops hang on a buffer fed
one level earlier, since their own tree (with the gated nets) is deeper than
a partition's pin path, and chains of BUFx4 then delay each column to its
partitions' mean insertion (pin arrival plus 230 ps). The tree builder runs
only below the taps, on the nets it is given by name; the synthesized gated
nets are renamed first, because their escaped names stop it (CTS-0056).

The divider first hung on a column leaf (AXI flops 823 ps). It now runs off
the west tap as SDFHx4, with its inverter at INVx4, and it sits with the
buffer and the scan mux at the centre of the AXI registers, where the tree
builder moves the mux anyway.

.. list-table::
   :header-rows: 1

   * - Figure (SS, mean)
     - top-clock-1
     - top-clock-2
     - top-clock-3
   * - partition registers, by column
     - not measured
     - 453 to 454 ps
     - 465 to 478 ps
   * - top's spine flops, by column
     - 343 to 714 ps (range)
     - 435 to 530 ps
     - 461 to 494 ps
   * - AXI registers
     - 873 to 1020 ps (range)
     - 823 ps
     - 559 to 591 ps

top-clock-4: gated branches
---------------------------

With the nets named to the tree builder, it builds each gated net's tree on
its own and does not balance it against the registers on the root: the
gated registers of a column came 31 to 93 ps after the others, and hold
repair after the tree (on the trial 5_cts) found 5,468 endpoints and stopped
short (RSZ-0064) at -216 ps, mostly on scan paths from early to late flops::

    u_merge_west/occupancy[1]/CLK   207.4 (fast corner)
    u_aux_fifo_a/rec_data[42]/CLK   433.3   -175.3 slack on SI

The clock file now delays the ungated registers of each root to its gated
ones by a chain on the root's register net, before the columns are matched
to the partitions:

.. list-table::
   :header-rows: 1

   * - Column
     - gated registers
     - others before
     - stages
   * - 0
     - 474 ps
     - 382 ps
     - 2
   * - 1
     - 446 ps
     - 386 ps
     - 1
   * - 2
     - 497 ps
     - 409 ps
     - 2
   * - 3
     - 427 ps
     - 395 ps
     - 1

top-clock-5: every register group
----------------------------------

Repair after that tree (trial top-clock-4, with the flow's hold repair kept
off the AXI clocks, see below) still stopped at -121 ps at the fast corner::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_merge_west/in_ready[0]/CLK     232.8 (fast corner)
    u_aux_fifo_a/rec_data[28]/CLK    397.4   -118.0 slack on SI

The gated groups themselves lay up to 170 ps apart, so scan neighbours from
two groups could not be mended. The clock file now delays every group under
a root, each gated net and the root's own register net, to the group below
which 90% of the root's registers lie:

.. list-table::
   :header-rows: 1

   * - Root
     - groups
     - group means
     - aimed at
     - stages
   * - column 0
     - 26
     - 382 to 541 ps
     - 522 ps
     - 32
   * - column 1
     - 20
     - 386 to 535 ps
     - 464 ps
     - 29
   * - column 2
     - 25
     - 409 to 577 ps
     - 555 ps
     - 39
   * - column 3
     - 22
     - 389 to 439 ps
     - 436 ps
     - 2

The columns then came 0 to 47 ps after their partitions, and repair after
the tree finished without RSZ-0064: 4,345 hold buffers, worst setup +8 ps
at SS, worst hold 0 ps at SS and +7 ps at FF (AXI clocks aside).

AXI hold in the flow
--------------------

With both corners loaded, the AXI clocks took the slow corner's latency up to
the divider at the fast corner too (AXI registers at 514 ps in the two-corner
session, 294 to 349 ps with the fast corner alone). Repair chased these
false misses and its buffers broke setup on the AXI inputs (-152 ps at
global routing in trial top-clock-3). The top's setup now leaves hold at the
AXI clocks out of the flow's repair once the tree is built; sign-off times
them one corner at a time.
