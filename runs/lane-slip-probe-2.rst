Partition slip flop and root net probes (lane-slip-probe-2)
===========================================================

The partition's sign-off on lane-route-12 (lane-signoff-15) failed clocks
on one pin::

    fail slew/func/TT: 91.248 ps (at most 60), u_rx/slip_n$_SDFF_PP1_/CLK; 1 of 4983 pins over

The slew is about 92 ps at SS, TT and FF alike, so it comes from the wire,
not from the driver. The routed database shows the early branch's root
net, from the root buffer at the north edge (58.8, 98.3) to the early
buffer and the slip flop at the south edge, on M3 for 97.2 um, with
8.1 um of M2 and under 6 um above M3. The global router gives the clock
layers (M4 to M6 in the partition's setup) only to clock nets that drive
no register, and the slip flop's clock pin on the root net made it a leaf
net with the signal layers. Its guides were M3 for 99.8 um.

The slip's path at SS on the routed layout with its SPEF, from the
partition's ``core_clk`` pin under the modelled port driver::

     47.7   19.3   19.3 ^ core_clk (in)
     14.1   24.6   43.9 ^ clock_phy_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
     92.1   30.2   74.0 ^ u_rx/slip_n$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_SL)
     26.8   61.1  135.1 ^ u_rx/slip_n$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_SL)
     23.4   25.6  160.8 ^ output77/Y (BUFx3_ASAP7_75t_SL)
                  8.3   slack (MET)

In the same session the slip flop was swapped in place and the slip read
again at SS:

.. list-table:: Slip slack at SS (ps)
   :header-rows: 1

   * - Slip flop
     - Slack
   * - ``SDFHx1`` (as built)
     - 8.3
   * - ``SDFHx2``
     - 5.6
   * - ``SDFHx4``
     - 17.0

A first session that also set the slip flop's clock-pin slew by hand
(``set_assigned_transition``) read 20.8 ps with ``SDFHx1`` and 30.3 ps with
``SDFHx4``, 9.5 ps apart, the figure that the partition's setup gives for
the swap. Without the forced slew the gain is 8.7 ps.

``SDFHx4`` gives a clock-to-output of 53.6 ps against 61.1 ps and a
sharper output slew (17.0 ps against 26.8 ps) into the port buffer. With
the inverter of lane-route-7 behind it, the same swap had gained nothing
(lane-slip-probe-1).

Fix
---

The flow now puts a ``BUFx4f`` (SLVT) beside the slip flop, on the root
net, and clocks the slip flop from it, so that only buffers hang on the
root net and the router gives it the clock layers. The slip flop becomes
an SLVT ``SDFHx4``. A trial of the changed clock stage on lane-route-12's
detailed placement built the branch as planned::

    FLOW early branch from the pin: root at (58.8, 98.44), 22 flops, u_rx/slip_n$_SDFF_PP1_ behind clock_phy_slip_buffer on the root net
    FLOW u_rx/slip_n$_SDFF_PP1_ now SDFHx4_ASAP7_75t_SL

The routed result is in signoff-run-11.
