Sign-off with the slip flop's own clock buffer (signoff-run-11)
===============================================================

Run signoff-run-11 is ``make signoff`` in a new clone of the main line at
4b3547a, with an empty ``build/`` folder, started at 14:22 UTC. Against
signoff-run-10 it changes the partition's clock file only: the slip flop
takes an SLVT ``BUFx4f`` of its own on the early branch's root net, and
becomes an SLVT ``SDFHx4`` (lane-slip-probe-2). The later commits of the
main line change the testbench, the documents, the records and a proof;
no layout input (RTL, flow, constraints) differs from 4b3547a.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``, ``place-ltm_top``
     - PASS in 1,203 s and 960 s
   * - ``build-ltm_lane``, 7 threads
     - PASS in 3,941 s (lane-route-13): global routing setup +18 ps,
       detailed routing 49 min, final stage setup +20 ps, hold +32 ps at
       SS and +9 ps at FF
   * - ``signoff-ltm_lane``, 3 threads
     - SIGNOFF OPEN in 8,083 s (lane-signoff-16): 27 passed, open only
       the outline goal that ``signoff/pending`` lists
   * - ``build-ltm_top``, 12 threads
     - PASS in 7,886 s (top-route-17): global routing 47 min again, setup
       +15 ps after its repair; detailed routing 0 violations; the
       threshold-voltage swap took 13 cells; final stage setup -2 ps at
       SS (TNS -2 ps), hold +9 ps at SS and +1 ps at FF
   * - ``views``, ``gate-sim``, ``gate-sim-bad``
     - PASS in 1,355 s, 668 s and 106 s
   * - ``signoff-ltm_top``, 7 threads
     - see below (top-signoff-16)

The partition
-------------

The root net now carries only buffers, and the global router gave it the
clock layers: its guides are 100.3 um on M5 and 22.8 um on M4, against
99.8 um on M3 in lane-route-12. The slip's path at SS on the routed
layout, from the partition's ``core_clk`` pin under the modelled port
driver (flow's extraction)::

     47.8   19.3   19.3 ^ core_clk (in)
     15.7   25.3   44.6 ^ clock_phy_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
     10.0   38.8   83.4 ^ clock_phy_slip_buffer/Y (BUFx4f_ASAP7_75t_SL)
     19.0   44.4  127.8 ^ u_rx/slip_n$_SDFF_PP1_/QN (SDFHx4_ASAP7_75t_SL)
     14.5   19.6  147.4 ^ output77/Y (BUFx6f_ASAP7_75t_SL)
                  21.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-15
     - lane-signoff-16
   * - slip flop's clock-pin slew, TT
     - 91.2 ps (fail)
     - 8.1 ps; worst of the partition 41.8 ps
   * - slip flop's clock from the partition pin, SS
     - 74.0 ps
     - 83.5 ps
   * - partition slip against 800 ps, SS
     - +8.3 ps
     - +21.7 ps
   * - partition setup and hold
     - +8 ps, +9 ps at FF
     - +20.0 ps, +9.2 ps at FF

The clock reaches the slip flop 9.5 ps later than on the root net itself,
and the flop and its port buffer give 22.9 ps back. The mutants check
keeps the trace FIFO survivor that the SBY proof of the trace FIFO shows
to be unreachable (90% caught). The verdict::

   SIGNOFF OPEN ltm_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

The top's timing view of the partition now gives 117.4 ps from
``core_clk`` to ``phy_slip`` at SS, against 128.1 ps. The trunk's arrival
at partition a0 moved from 164.9 to 167.4 ps with the new tree, and the
two outer slips of link A still miss the window by a little::

    phy_a0_slip -1.5    phy_a1_slip -0.9    phy_b1_slip +0.2
    phy_b0_slip +0.6    phy_a2_slip +5.0    phy_b2_slip +5.2
    phy_b3_slip +5.9    phy_a3_slip +7.6

Of the a0 path, 36.0 ps are the top's own scan_en gate (``AND2x4``) and
port buffer (``BUFx6f``). A scratch session on top-route-17 read:

.. list-table:: Slip slack of a0 and a1 at SS, ps (top-slip-probe-1)
   :header-rows: 1

   * - Change
     - a0
     - a1
   * - as built
     - -1.5
     - -0.9
   * - gate ``AND2x6``, or buffer ``BUFx8``, ``BUFx10``, ``BUFx4f``
     - -5.6, -8.0, -5.3, -3.6
     - 
   * - port buffers removed, the gate driving the port
     - +13.6
     - +14.1

A routed stage that removed the eight port buffers was tried on a copy of
the build (top-slip-eco-1). ``global_route -start_incremental`` stopped
on the threshold-voltage swap's database (GRT-0703, a routed segment that
misses a pin), and on the database before the swap ``remove_buffers``
stopped the same way; with the buffers removed by database edits the
incremental routing closed, but detailed routing stopped after 25 minutes
on a pin without an access point on a net the change did not touch::

    [ERROR DRT-1231] Pin u_aux_decoder_b/shift\[1\]$_DFFE_PP_/SE does not have access point

The stage was taken out again (e8f6408). A second trial that clears the
named net and routes again, as the top ECO does, met the same DRT-1231
after its first pass (25 minutes), cleared ``net14239`` and was stopped
at the session's end without a result.

The top's sign-off (top-signoff-16) failed, at the time of writing, on:

- slack: ``output_setup/func/SS`` -1.508 ps on ``phy_a0_slip``, 2 of 128
  endpoints;
- clocks: clock-pin slew 65.7 ps at TT against 60 ps on 5 of 9,534 pins,
  ``u_correlator/rec_fields[*]`` (20, 21, 24, 25, 29), in func and shift.
  They hang on ``clknet_2_0_0_clock_gated_77``, a ``BUFx16f`` that the
  tree builder left driving 10 flops over 61.9 x 14.9 um. The clock stage
  estimated it at 54.3 ps at SS, over the 52 ps that the leaf repair
  allows, yet its closing line counted no leaf over the limit::

      FLOW clock net clknet_2_0_0_clock_gated_77: slew 54.3 ps, no larger driver than BUFx16f_ASAP7_75t_L
      FLOW clock leaves: worst estimated slew 48.1 ps at the slow corner, 0 over 52.0 ps

  so the net was not judged as a leaf and was neither split nor reported;
- routing: one ``Corner_Spacing`` on M3 between ``net14071`` and
  ``u_hub/_1109_`` at (43.263, 119.130) um.

- rtl: 1 of 119 outputs (``s_axi_awready``) and 242 of 9,533 registers'
  next states differ from the RTL, with 14 registers undecided. Most of
  the unmatched registers are the repaired correlator's (``compare_wait``
  52, ``address`` 40, ``status_low``, ``status_high``, ``pending_low`` and
  ``pattern_value`` 16 each, ``command`` 8), then merge-node heads of the
  west and column 3 nodes (28) and the AUX FIFOs' write Gray counts and
  read synchronizers (8). Release 1.2 passed this check (top-signoff-15).
  Not yet examined; the gate-level runs of the bench on the synthesized
  and final netlists passed (gatesim, 24 of 24).

It passed lock, placement, size, design, structure, grid, crossings,
macros, equivalence, parasitics, electrical, corners, LVS, exceptions,
constrained, sdc, power, bench, coverage, IR, gatesim and mutants; DRC
was still running at landing. Flat timing,
the Liberty check and the target checks follow it in ``make signoff``.
