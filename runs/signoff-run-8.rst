Sign-off with the slip flop on the early root net (signoff-run-8)
=================================================================

Run signoff-run-8 is ``make signoff`` in a new clone of the main line at
ad4be05, with an empty ``build/`` folder, started at 03:48 UTC and ended at
06:24 UTC (2 h 35 min). Against signoff-run-7 it changes one thing: the
partition's clock file hangs the slip flop on the root net of the PHY
branch, one buffer stage ahead of the 21 PHY input flops (ad4be05).

Diagnosis
---------

In top-signoff-14 the slips missed the pin window at SS by up to 17.8 ps.
A probe on lane-signoff-13's session read the slip path inside the
partition::

   17.0   ^ core_clk (in)
   41.7   ^ clock_phy_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
   56.0   ^ clock_phy_early_buffer/A    (slew 46.4 ps, far end of the root net)
   81.4   ^ clock_phy_early_buffer/Y (BUFx12f_ASAP7_75t_SL)
   84.8   ^ u_rx/slip_n$_SDFF_PP1_/CLK
  167.8   v phy_slip (out)               slack +2.2 ps against 800 ps

The early buffer and its feed take 28.8 ps of the slip's clock. The root
buffer could not drive all 22 flops (a slew of 118 ps, lane-slip-probe-1),
but one more clock pin on its far end costs it nothing. A kit table read
gave the SLVT ``SDFHx1`` 2.8 ps more clock-to-output at a clock slew of
46 ps than at 25 ps, so the expected gain was about 25 ps. A non-scan
``DFFHQNx1`` was no faster than ``SDFHx1`` (47.1 against 48.2 ps at
1.7 fF), so the flop stays a scan flop.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``, ``place-ltm_top``
     - PASS in 730 s and 546 s
   * - ``build-ltm_lane``, 7 threads
     - PASS in 2,050 s (lane-route-11)
   * - ``build-ltm_top``, 12 threads
     - PASS in 2,600 s (top-route-14); detailed routing 13 min 33 s with
       0 violations
   * - ``signoff-ltm_lane``, 3 threads
     - SIGNOFF PASS in 2,946 s (lane-signoff-14), 28 passed
   * - ``signoff-ltm_top``, 7 threads
     - SIGNOFF PASS in 2,937 s (top-signoff-15), 29 passed
   * - ``flat``
     - FAIL in 406 s: func setup at SS -4.3 ps on seven ``rec_ready`` paths
       into ``u_stream/stream_count`` (flat-reports-8)
   * - ``liberty``, ``targets``, ``targets-bad``, ``views``, ``gate-sim``,
       ``gate-sim-bad``
     - PASS

The pending row of the top's slack was taken out of the run's checkout once
the top's final stage reported setup met (+3.3 ps), before the top's
sign-off began, since a row with nothing failing under it fails the run.

Verdicts::

   SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-run-7
     - signoff-run-8
   * - slip flop's clock from the partition pin, SS
     - 84.8 ps
     - 59.6 ps (flow's extraction of lane-route-11)
   * - partition slip against 800 ps, SS
     - +2.2 ps
     - +26.2 ps
   * - partition clock-pin slew at TT
     - 42.4 ps
     - 55.8 ps, at the slip flop
   * - partition hold, FF
     - +5.0 ps
     - +5.8 ps
   * - top slips from the pin, SS
     - -17.8 ps (120.5 ps in all)
     - +8.3 ps
   * - top setup, SS
     - -17.8 ps
     - +2.9 ps (``rec_ready`` into ``u_stream``)
   * - top hold, FF
     - +3.2 ps
     - +2.3 ps (a PHY input)
   * - top clock-pin slew at TT
     - 40.5 ps
     - 49.3 ps
   * - top IR drop
     - 1.85% / 1.73%
     - 1.85% / 1.73%
   * - flat func setup, SS
     - -23.1 ps (slips)
     - -4.3 ps (``rec_ready``); slips +3.1 ps
   * - flat hold, FF
     - +3 ps
     - +2 ps
   * - skew across partitions, SS
     - 
     - 65.4 ps
   * - PHY flops from the top's pin, SS
     - 
     - 231.8 ps
   * - Liberty check, largest difference
     - 
     - 10.0 ps (slip: 6.4 ps)

The slip of partition a0, flat at SS (flat-reports-8)::

   156.3   ^ clock_tap_buffer_0_south/Y (BUFx16f_ASAP7_75t_SL)
   184.1   ^ u_lane_a0/clock_phy_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
   202.3   ^ u_lane_a0/u_rx/slip_n$_SDFF_PP1_/CLK
   257.6   v u_lane_a0/u_rx/slip_n$_SDFF_PP1_/QN
   279.4   v u_lane_a0/output77/Y (BUFx3_ASAP7_75t_SL)
   297.5   v _17_/Y (AND2x4_ASAP7_75t_SL)
   316.1   v output257/Y (BUFx6f_ASAP7_75t_SL)
   316.9   v phy_a0_slip (out)          required 320.0, slack +3.1 ps

Flat timing's remaining miss
----------------------------

``rec_ready`` counts from the mean ``core_clk`` arrival, which the
constraints take at a reference register. Sign-off, which sees the top's
registers and the partitions' timing views, put it at 376.7 ps; flat
timing, which sees every register of the partitions too, took
``u_lane_a3/u_descrambler/advance[401]`` at 385.8 ps. The same data path
(``rec_ready``, eight repeaters across the spine, two ``OR4x1`` and an
``XNOR2x1``) then met setup by 2.9 ps in sign-off and missed it by 4.3 ps
flat. The fix is a stage on the routed top, 6_7_vt_swap (4c59f69): it
lists the LVT and RVT logic cells of the worst path to each endpoint under
15 ps of setup slack at SS (39 endpoints, 93 cells) and swaps them to SLVT
where every pin keeps 10 ps of hold at FF (all 93). The flavours share
footprint and pins, so no net lost its wires, and the worst hold at FF
stayed at 2.3 ps. The top's final stage then read setup +8.3 ps at SS
(top-route-15), the slips now being the worst paths. The release run
(``runs/release-3.rst``) and flat-reports-9 time that layout.
