Slip port buffers (slip-port-probe-1)
=====================================

Sign-off puts the slip of b1 at 341.1 ps against the 320 ps window at SS
(top-signoff-11, -21.1 ps). After the clock, the path holds two port
buffers, one at each level, each in front of a port with a 5 fF load::

   169.4 ^ u_lane_b1/core_clk (ltm_lane)
   134.7   304.1 v u_lane_b1/phy_slip (ltm_lane)
    17.8   321.8 v _06_/Y (AND2x4_ASAP7_75t_SL)
    18.6   340.4 v output262/Y (BUFx6f_ASAP7_75t_SL)

and in the partition::

    55.0   139.6 ^ u_rx/slip_n$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_SL)
    26.1   165.7 ^ output77/Y (BUFx3_ASAP7_75t_SL)

Scratch sessions read the sign-off exports of signoff-run-4 at SS in
functional mode, as sign-off reads them, took the port buffers out of the
netlist and timed the slips again. The short wire from the buffer to the
port lost its parasitics, and the port's 5 fF load stayed.

.. list-table:: Slip slack at SS (ps)
   :header-rows: 1

   * - Netlist
     - Partition alone (800 ps budget)
     - Top, worst of eight
   * - as routed
     - +3.6
     - -21.1
   * - partition: flop drives the port, ``SDFHx1``
     - +11.8
     -
   * - partition: the same, ``SDFHx2``, ``SDFHx3``, ``SDFHx4``
     - +17.5, +12.6, +33.2
     -
   * - top: scan_en gate drives the port
     -
     - -6.5

With its port buffer, the larger flops were no faster (lane-slip-probe-1),
since the buffer's input was the whole load. Alone at the port, the
``SDFHx4`` drives the 5 fF in 52.0 ps, against 55.0 ps for the ``SDFHx1``
into the buffer and 26.1 ps more for the buffer. Its clock pin adds 0.2 fF
to the early branch, and the clock reached it 0.1 ps later.

Both levels then took the port buffer off their slip outputs in the
floorplan stage, and the partition made its slip flop an ``SDFHx4`` in
SLVT (0117844). The gains of the two levels were measured apart; together
they were expected to bring the slips to about +10 ps at SS.

Outcome
-------

signoff-run-6 built both levels with the change. The partition's slip met
its budget with 30.5 ps to spare, and the flow's own timing of the routed
top put the eight slips at +25.1 to +29.4 ps at SS. The partition's
sign-off then failed its electrical check::

   fail port_buffers 1 ports meet logic with no buffer or pad between: phy_slip

Sign-off requires a buffer or pad at every digital port, so the change
breaks a rule of the specification at both levels, and it was reverted
(1c77f5a). The slips stay open. Within that rule the port buffers stay,
and the probe shows what they cost: 26.1 ps in the partition and 18.6 ps
at the top.
