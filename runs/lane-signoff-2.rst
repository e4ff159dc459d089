Partition sign-off after the SRAM clock and floorplan fixes
===========================================================

Run lane-route-3 rebuilt the partition on commit 661cc37, with the SRAMs on
ungated leaves of the register tree and 0.96 um between the trace SRAMs.
Detailed routing reached no marker in its fifth iteration (8,205, 968, 616,
18, 0). Run lane-signoff-2 was ``signoff run signoff/ltm_lane.toml -j 4
--record`` on commit ccc7ad8, which wrote ``runs/signoff.csv``. It took 49
minutes.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - lane-signoff-1
     - lane-signoff-2
   * - verdict
     - 20 passed, 8 failed
     - 26 passed, rtl failed
   * - equiv
     - SRAM clock pin differs
     - pass
   * - gatesim
     - 8 runs fail on the final netlist
     - 22 of 22
   * - routing
     - 1 marker
     - 0
   * - power, IR drop
     - could not run
     - 31.5 mW (23.5 mW of it SRAM estimates), 0.29% (2.1 mV)
   * - setup and hold slack, func
     - +142 ps, +8 ps
     - +140 ps at SS, +10 ps at FF
   * - clock latency, skew, clock-pin slew
     - not recorded
     - 215 ps, 61 ps, 57.3 ps
   * - die
     - 113.184 x 99.360 um
     - 113.616 x 99.360 um
   * - coverage, mutants
     - pass
     - 99.4% lines, 98.3% branches; 90% and 85%

The remaining failure::

    fail registers: 126 of 4200 registers' next states differ from the RTL:
        u_classifier.group_count[1][0], ... and 121 more
    note: 73 registers of the RTL have no partner: u_classifier.history[2][2], ...
    note: 64 registers of the final netlist have no partner: u_classifier.group_count[0][100], ...

Every point is in the classifier's two-dimensional unpacked arrays
(``group_count``, ``quarter_count``, ``history``), whose flattened names
differ between the RTL reader and the synthesized netlist, so registers are
paired wrongly or not at all. The same netlist equals the synthesized one
(equiv) and passes the bench (gatesim). The fix is in the RTL: packed
vectors for those arrays. It is listed in ``signoff/pending`` and has not
been made.

The project's own checks on the same netlist: the scan chain check passed 13
of 13 items, the scan shift simulation found both chains at 2,122 flops
(59 s), and the four-state reset simulation passed from power-on and from a
reset 16 cycles later (22 s). ``make gate-sim-bad`` showed both simulations
failing on a planted bad netlist.
