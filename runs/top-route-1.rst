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
