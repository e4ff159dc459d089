Partition slip path probes (lane-slip-probe-1)
============================================

The partition's slip misses its 800 ps budget by 10.3 ps at SS on
lane-route-7. Its path from the partition's ``core_clk`` pin is the
modelled port driver, a root buffer beside the pin, 94 um of wide wire to
a buffer among the 22 PHY flops, the slip flop, an inverter and the port
buffer::

   11.4   44.1   17.3   17.3 ^ core_clk (in)
   12.8   14.8   24.6   41.8 ^ clock_phy_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
   16.7   23.0   39.2   81.0 ^ clock_phy_early_buffer/Y (BUFx12f_ASAP7_75t_SL)
          25.4    4.1   85.1 ^ u_rx/phy_slip$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
    1.8   30.2   54.0  139.1 v u_rx/phy_slip$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    1.3   22.3   15.7  154.8 ^ u_rx/_46_/Y (INVx1_ASAP7_75t_SL)
    5.1   22.4   25.0  179.8 ^ output77/Y (BUFx3_ASAP7_75t_SL)

Cell sizes
----------

A scratch session on the routed partition with its SPEF (commit 33fae1b)
swapped one cell at a time and read the slip at SS.

.. list-table:: Slip slack at SS (ps), from -10.3
   :header-rows: 1

   * - Swap
     - Slack
   * - root buffer to ``BUFx24``
     - -15.4
   * - early buffer to ``BUFx16f``, then ``BUFx24``
     - -17.2, -21.7
   * - slip flop to ``SDFHx2``, ``SDFHx3``, ``SDFHx4``
     - -24.1, -33.5, -10.1
   * - port buffer to ``BUFx4``, ``BUFx6f``
     - -27.7, -20.8
   * - port buffer fed from the flop, no inverter
     - 11.9 ps less on the data path

Every larger cell loads the stage before it more than it gains, so the
sizes stay. The inverter is there because the kit's flops have only an
inverting output. The partition now holds the slip request inverted
(6d67a08), and synthesis of ``lane_rx`` alone then ties the flop's output
straight to the port, with the reset value and the data inverted at its
input.

One stage on the early branch
-----------------------------

The partition's clock tree was built again from the detailed placement of
lane-route-7 with the root buffer driving the PHY flops directly and no
early buffer, through the clock repair and global routing (4 threads).
The slip read -22 ps at global routing against -13 ps for lane-route-7.
The clock reached the slip flop at the same time (87.0 ps against 86.4 ps),
but with a slew of 118 ps against 27 ps, which made the flop 9 ps slower
and is twice the clock-pin slew limit. The two-stage branch stays.
