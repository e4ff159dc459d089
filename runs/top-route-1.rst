First routed top and its timing checks
======================================

Run top-route-1 took the top from its placement to GDS on commit b77a38b,
with the routed partition's views of lane-route-3 (final stage and GDS on
0383b8a, whose only change to the top is a guard in its setup that the
flow's stages do not reach). The placement stages were kept from the run
before the hold-buffer setting changed, because that setting is read only
by the repair stages; their input hashes were brought up to date by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold, SS
     - Worst hold, FF
   * - placed (4_detail)
     - +31 ps
     - -9 ps
     - -9 ps
   * - after the tree and its repair (7,913 hold buffers)
     - +25 ps
     - +12 ps
     - +14 ps
   * - after global routing and its repair (646 hold buffers)
     - +6 ps
     - +16 ps
     - +5 ps
   * - routed, extracted (6_final)
     - +19 ps
     - +9 ps
     - -12 ps

The flow's figures leave hold at the AXI clocks out. The tree's columns came
within 23 ps of their partitions' mean arrival at SS, and the AXI registers
at 531 ps. Detailed routing took 66 minutes on 8 threads and reached no
marker in its eighth iteration (13,364, 1,594, 951, 22, 8, 3, 3, 0). The GDS
is 109 MB.

Sign-off timing group
---------------------

``signoff run signoff/ltm_top.toml --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners``
(output ``build/signoff/ltm_top.timing``) gave::

    fail slew/func/SS: 32 pins over; worst u_aux_fifo_a/_3969_/C 0.3993 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[8], scan_in[9]
    fail hold/func/FF: -0.079175 ns, scan_in[8] to u_clocks/u_axi_sync/stage[1]/SI; 137 of 15520 endpoints miss
    fail setup/shift/SS: -1.4825 ns, core_rst_n to u_clocks/u_axi_sync/stage[0]/D; 6 of 15563 endpoints miss

Setup passes in the functional mode at every corner. The hold misses are
mostly at the AXI clocks, which the flow's repair leaves to sign-off, and
on the scan inputs of chains 8 and 9, which the chain stage connects to the
ports without a buffer. The shift-mode setup misses come from the reset
ports, which the shift mode's constraints give the 2 ns input delay of every
port as well as the 1 ns bound of the reset crossing. The slew misses are
on clock pins in the first AUX FIFO. Parasitics and corners passed; clocks,
sdc, constrained and exceptions had not finished when this record was
written. These misses need an ECO stage and constraint fixes, which were
not made.

Project checks on the routed top
--------------------------------

The scan shift simulation (Verilator) found all ten chains at their
expected lengths and polarity: chains 0 to 7 at 4,244 flops through two
partitions each, chain 8 at 6,685 with its lockup latch, chain 9 at 762.
The four-state reset simulation failed from power-on (axi_clk_out and the
AXI handshake outputs unknown in all 400 cycles, rec_valid from cycle 141)
and passed with the reset asserted 16 cycles after power-on, as listed.
Flat timing did not run to a result: the flow's SPEF of the top left 1,197
drivers unannotated in ``sta`` (CTS dummy loads and the escaped names of the
AXI ports), which the script fails on, and the sign-off run of the timing
group kept no parasitics to read instead. The target checks that depend on
it (insertion, skew across partitions) are therefore not measured.

Rerun after the first landing
-----------------------------

The shift mode's reset bound was raised to the shift period (the port delay
of 2 ns, which the bound counts, had made it unmeetable), and the timing
checks were run again on the same layout (``build/signoff/ltm_top.sdcfix``):
the shift-mode setup misses are gone, and the hold misses are unchanged.

Flat timing ran in the functional mode, with the top's netlist and SPEF from
the flow and the partition's from lane-signoff-2, after the script was made
to skip cell outputs that drive nothing (the tree builder's dummy loads,
1,197 of them, had failed it). It took about 5 minutes a corner::

    FLAT func slow setup 0.019 hold -0.138
    FLAT func fast setup 0.202 hold -0.076
    FLAT PHY ports: phy_input_setup_ns 0.1118, phy_input_hold_ns 0.0250, phy_slip_setup_ns 0.2089, phy_slip_hold_ns 0.0663

The target check on those results::

    TARGET insertion_flat_ps 606.8 595.0 FAIL
    TARGET insertion_partitions_ps 469.7 595.0 PASS
    TARGET insertion_divided_ps 492.0 714.0 PASS
    TARGET skew_ps 383.9 100.0 FAIL
    TARGET phy_flop_arrival_ps 405.4 250.0 FAIL
    TARGET slvt_share_ltm_lane 0.001 0.32 PASS
    TARGET slvt_share_ltm_top 0.004 0.32 PASS
    TARGET starting_utilization_ltm_lane 0.528 0.53+-0.01 PASS
    TARGET channel_width_um 8.208 12.0 PASS
    TARGET sram_count 24 24 PASS

The clock-pin slew of the shift mode was not measured, because flat timing
ran in the functional mode only. The insertion miss is on the top's latest
spine flops, and the PHY arrival miss comes from the partition pins, which
the trunk and H-tree reach at about 230 ps instead of the 150 ps budgeted.
