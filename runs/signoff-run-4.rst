Full sign-off with the new slip path (signoff-run-4)
==================================================

Run signoff-run-4 is ``make signoff`` (``scripts/signoff.sh``) in a new
clone of the main line at 6d67a08, with an empty ``build/`` folder, started
at 15:57 UTC. Against signoff-run-3 two things changed, both for the slips:
the partition holds the slip request inverted, so that its flop drives the
port buffer with no inverter (lane-slip-probe-1), and every buffer of the
top's H-tree drives one branch alone (htree-split-1).

The run did not go through on its own. The top's first global routing
stopped at once with ``GRT-0229`` at the taps of column 1, where the new
buffer pairs stood in one place. The script was stopped after that step,
the buffers were set a few um apart (0c0c520), and the remaining steps
were run by hand in the same clone, in the script's order and at its
thread counts: the top's build from its clock tree, then the top's
sign-off beside the views and gate-level simulations, then flat timing,
the Liberty check and the target checks. The partition's steps ran in the
script as they were.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``
     - PASS in 597 s
   * - ``place-ltm_top``
     - PASS in 524 s
   * - ``build-ltm_lane``, 7 threads
     - PASS in 1,735 s (lane-route-8)
   * - ``build-ltm_top``, 12 threads
     - FAIL in 634 s at global routing (``GRT-0229``)
   * - ``build-ltm_top`` by hand at 0c0c520, from the clock tree
     - PASS in 52 min (top-route-11)
   * - ``signoff-ltm_lane``, 3 threads
     - SIGNOFF FAIL in 2,521 s (lane-signoff-10): 26 passed, clocks failed
   * - ``signoff-ltm_top``, 7 threads
     - SIGNOFF FAIL in 3,574 s (top-signoff-11): 26 passed, clocks failed,
       slack and levels open
   * - ``views``, beside the top's sign-off
     - PASS in 1,044 s (views-11)
   * - ``gate-sim``, ``gate-sim-bad``
     - PASS in 570 s and 88 s
   * - ``flat``, four runs side by side
     - FAIL in 512 s on the slips alone (flat-reports-6)
   * - ``liberty``
     - FAIL in 253 s: 351 of 352 figures at SS within 15 ps, one at
       15.05 ps; all 352 at FF; the three planted bad views are caught
   * - ``targets``, ``targets-bad``
     - PASS in 4 s, and in 30 s: both planted bad inputs are caught

The continuation ended ``5 passed, 3 failed``. The wall time from the
start to the last step was 3 h 4 min, of which the failed global routing
and the restart by hand took about 15 minutes.

Partition (lane-route-8, lane-signoff-10)
-----------------------------------------

The slip now meets its budget of 800 ps, and the pending row for it was
flagged by the command as matching nothing::

   output_setup/func/SS  0.003606 ns (at least 0), u_rx/slip_n$_SDFF_PP1_/QN to phy_slip
   fail pending/*: nothing fails under the pending row ltm_lane:slack: remove the row
   fail slew/func/TT: 60.505 ps (at most 60), u_regs/write_data[3]$_DFF_P_/CLK; 1 of 4244 pins over

Clock-pin slew at TT fails by 0.5 ps on one register of the register
slave, at the far end of a leaf that an LVT ``BUFx8`` drives with 21 sinks,
the ring SRAM's clock pin among them (54.6 ps in lane-signoff-9). Every
other check passes: hold +5.9 ps at FF, port skew 30.2 ps, IR drop 0.34%,
mutants 100% and 90%, DRC on 36 windows, 31,518 cells.

Top (top-route-11, top-signoff-11)
----------------------------------

::

   fail output_setup/func/SS: -0.021107 ns (at least 0), u_lane_b1/phy_slip to phy_b1_slip; 8 of 128 endpoints miss, by 0.121 ns in all
   fail slew/func/TT: 60.923 ps (at most 60), u_aux_fifo_a/rec_fields[54]$_DFFE_PP_/CLK; 2 of 7438 pins over
   fail ltm_lane: build/signoff/ltm_lane/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-10
     - top-signoff-11
   * - slips at SS, worst and sum of 8 (ps)
     - -38.0, -282.7
     - -21.1, -121.1
   * - clock at partition b1's pin at SS (ps)
     - about 174
     - 169.4
   * - partition's clock-to-slip in its view at SS (ps)
     - 149.3
     - 134.7
   * - hold at FF, func (ps)
     - +3.7
     - +0.7
   * - clock-pin slew at TT (ps)
     - 50.5
     - 60.9 (2 pins over 60)
   * - IR drop VDD, VSS
     - 1.85%, 1.73%
     - 1.85%, 1.73%
   * - mutants
     - 90%, 95%
     - 90%, 95%

The slips gain 17 ps, nearly all from the partition's inverter. The H-tree
split, worth 20 ps at global routing, gave nothing after routing, since the
routed branch wires' resistance sets those stages (htree-split-1). The new
clock-pin slew miss is on a leaf of the AUX FIFO's record registers at the
top, ``clknet_2_2_0_clock_gated_42``, an LVT ``BUFx12f`` driving 19 registers
spread over about 28 um by 17 um, whose far pins read 58.5 to 60.9 ps.

Flat timing and targets
-----------------------

Flat timing (flat-reports-6) fails on the eight slips alone, -26.3 ps at
SS (-45.6 ps in flat-reports-5). The PHY inputs keep +33.5 ps of setup at
SS and +0.7 ps of hold at FF, shift mode passes (setup +808 ps, hold
+29 ps at SS and +7 ps at FF), and every partition context meets setup and
hold. ``check-targets`` passes 16 of 16: insertion 456.3 ps, 441.8 ps
through the divider, skew across partitions 97.1 ps against 100 ps (59.8 ps
before, so this one is close), PHY flops 234.1 ps from the pin. The
Liberty check misses at one figure of 352 at SS::

   LIBERTY miss: u_lane_b2 rec_data[0] clock_to_output_min: view 279.1 ps, flat 264.05 ps

Not done
--------

The two clock-pin slew misses were not repaired: a repair changes the
partition's views or the top's clock tree, and each would have needed the
top's build and sign-off again, about two hours. The port budgets were not
derived again from this top. Release runs were not made on these layouts.
