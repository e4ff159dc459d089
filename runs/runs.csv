run,date,commit,level,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
lane-synth-1,2026-12-25,dba5078,ltm_lane,synth,36264,4538.6,,,,,,first synthesis; 36261 cells and 3 SRAMs; lane RTL from the working tree before it was committed
top-synth-1,2026-12-25,dba5078,ltm_top,synth,35716,4957.7,,,,,,first synthesis; 35708 cells and 8 ltm_lane black boxes; the netlist kept the black boxes' parameters and could not be read
lane-place-1,2026-12-25,dba5078,ltm_lane,4_detail,37183,4806.5,0.000,0.000,0.011,,,worst setup slack +0.171 ns; fast-corner hold -0.015 ns; ideal clocks; see lane-place-1.rst
top-place-1,2026-12-25,821c1a8,ltm_top,3_place,,,-0.041,-0.676,0.012,,,detailed placement stopped on DPL-0033; top RTL from the working tree; see top-place-1.rst
lane-synth-2,2026-12-25,821c1a8,ltm_lane,synth,36539,4606.4,,,,,,lane RTL as committed
lane-place-2,2026-12-25,821c1a8,ltm_lane,4_detail,37380,4850.7,0.000,0.000,0.011,,,worst setup slack +0.189 ns; fast-corner hold -0.005 ns; ideal clocks
top-synth-2,2026-12-25,821c1a8,ltm_top,synth,34759,4712.7,,,,,,34751 cells and 8 ltm_lane black boxes; top RTL from the working tree
top-place-2,2026-12-25,821c1a8,ltm_top,4_detail,40670,5446.7,0.000,0.000,0.013,,,worst setup slack +0.011 ns; axi_clk_mux had no setup uncertainty in this run; partitions by their placed views
lane-synth-noabc,2026-12-25,821c1a8,ltm_lane,synth,38368,4608.0,,,,,,-noabc and the ABC area script; see lane-synth-noabc.rst
lane-place-noabc,2026-12-25,821c1a8,ltm_lane,4_detail,41027,4966.5,0.000,0.000,0.011,,,worst setup slack +0.188 ns; fast-corner hold -0.006 ns; settings not kept
lane-synth-3,2026-12-25,c765233,ltm_lane,synth,30147,3882.7,,,,,,30144 cells and 3 SRAMs; two comparators; lane RTL from the working tree
lane-place-3,2026-12-25,c765233,ltm_lane,4_detail,31974,4179.7,0.000,0.000,0.011,,,worst setup slack +0.191 ns (phy_slip output); fast-corner hold -0.014 ns; core 109.728 x 96.120 um; ideal clocks
top-synth-3,2026-12-25,c765233,ltm_top,synth,35755,4874.1,,,,,,35747 cells and 8 ltm_lane black boxes; top RTL from the working tree
top-place-3,2026-12-25,c765233,ltm_top,4_detail,41937,5629.6,0.000,0.000,0.011,,,worst setup slack +0.006 ns (rec_ready to stream_count); fast-corner hold 0.000 ns; die 484.272 x 237.060 um; see top-place-3.rst
lane-synth-4,2026-12-25,ade7231,ltm_lane,synth,31157,4012.8,,,,,,31154 cells and 3 SRAMs; two comparators; RTL as committed
lane-place-4,2026-12-25,ade7231,ltm_lane,4_detail,32329,4259.2,0.000,0.000,0.011,,,worst setup slack +0.190 ns; fast-corner hold -0.011 ns; core 111.024 x 97.200 um; ideal clocks
top-synth-4,2026-12-25,ade7231,ltm_top,synth,36726,5006.0,,,,,,36718 cells and 8 ltm_lane black boxes; RTL as committed
top-place-4,2026-12-25,ade7231,ltm_top,4_detail,43226,5794.0,0.000,0.000,0.011,,,worst setup slack +0.007 ns; fast-corner hold 0.000 ns; die 489.456 x 239.220 um; ideal clocks
lane-route-1,2026-12-25,50d074f,ltm_lane,6_2_route,,,,,,,,trial route of the unstitched partition; stopped on DRT-0255 at an SRAM pin off the tracks; see lane-route-1.rst
top-clock-1,2026-12-25,50d074f,ltm_top,5_cts,,,-0.047,-2.350,-0.467,,,trial: the tree builder alone; core_clk flops 343 to 714 ps; see top-clock-1.rst
top-clock-3,2026-12-25,f4823bd,ltm_top,5_1_tree,,,,,,,,trial: planned trunk and taps; columns within 34 ps of their partitions; AXI 559 ps; see top-clock-1.rst
lane-route-2,2026-12-26,dd63bfe,ltm_lane,6_final,,,0.000,0.000,0.005,0,1,setup +0.143 ns; one M4 spacing marker between the abutted trace SRAMs; see lane-route-2.rst
lane-signoff-1,2026-12-26,dd63bfe,ltm_lane,signoff,31420,4415.9,0.000,0.000,0.008,,1,20 passed; gatesim equiv rtl structure routing power ir record failed; SRAM on a gated leaf; see lane-route-2.rst
top-clock-5,2026-12-26,661cc37,ltm_top,5_cts,,,0.000,0.000,0.007,,,trial: every clock-gate group balanced; repair converged with 4345 hold buffers; see top-clock-1.rst
lane-route-3,2026-12-26,661cc37,ltm_lane,6_final,31417,4401.4,0.000,0.000,0.007,0,0,setup +0.141 ns in the flow; detailed route reached 0 markers in its fifth iteration
lane-signoff-2,2026-12-26,ccc7ad8,ltm_lane,signoff,31417,4401.4,0.000,0.000,0.010,,0,26 passed; rtl failed on classifier register names; power 31.5 mW; IR 0.29%; recorded in signoff.csv
top-route-1,2026-12-26,b77a38b,ltm_top,6_final,,,0.000,0.000,-0.012,0,0,flow: setup +0.019 ns; fast hold -0.012 ns with AXI hold left to sign-off; 7913 hold buffers after the tree; sign-off timing group: func hold -0.138 ns SS and shift setup -1.48 ns; see top-route-1.rst
top-signoff-1,2026-12-26,7a1e1da,ltm_top,signoff,,6426.6,0.000,0.000,-0.138,,0,20 passed; failed rtl structure crossings ir clocks levels record; open slack electrical; IR 4.22%; see top-signoff-1.rst
lane-signoff-3,2026-12-26,987401f,ltm_lane,signoff,31519,4388.1,0.000,0.000,0.002,,0,25 passed; open clocks (port skew 52.4 ps); rtl passes; layout built on 53655fb; see lane-signoff-3.rst
top-route-2,2026-12-26,987401f,ltm_top,6_final,,,-0.016,-0.017,0.007,0,0,setup -16 ps on scan_in[2]; detailed route 2 h 23 min to 0 markers; final and GDS on 235420b; see top-route-2.rst
top-signoff-2,2026-12-26,235420b,ltm_top,signoff,36974,6418.7,-0.016,-0.017,-0.140,,0,23 passed; failed ir slack clocks electrical; levels open; IR 2.91%; see signoff-run-1.rst
flat-reports-1,2026-12-26,616d5f4,ltm_top,flat,,,-0.190,-1.694,-0.312,,,flat timing of the top-route-2 layout with PHY ports from the pin; hold -0.217 ns at FF; views of both levels; Liberty check fails (94 of 352 figures at SS and 15 at FF beyond 15 ps); see flat-reports-1.rst
lane-route-4,2026-12-26,7f7e85e,ltm_lane,6_final,,,-0.011,-0.011,0.003,0,0,PHY flops on a branch from the pin (about 68 ps after the pin at SS at the top); slip misses its assumed budget; 3184 hold buffers after the tree; detailed route 48 min; see lane-route-4.rst
lane-signoff-4,2026-12-26,7f7e85e,ltm_lane,signoff,31519,4424.8,-0.011,-0.011,-0.050,,0,26 passed; failed slack (slip setup -11 ps func; slip hold -50 ps shift) and clocks (stale pending row: port skew now 22.1 ps); see lane-signoff-4.rst
bench-3,2026-12-26,09ca416,both,bench,,,,,,,,reset tests and mutant tests; top mutants 90%/90%; partition 100%/90% with its own bench; survivors explained; see bench-3.rst
top-route-3,2026-12-26,7f7e85e,ltm_top,6_2_route (running),,,-0.094,-0.698,0.015,0,123,"at global routing: setup -94 ps on the 8 slips only (estimated), hold +17 SS/+15 FF; trunk 164-178 ps to the partition pins; detailed routing stalled at 123 violations after 5 passes (102 rectangle-only); see top-route-3.rst"
lane-shift-pin-1,2026-12-26,d984d87,ltm_lane,signoff (sdc and slack),,,-0.011,-0.011,0.006,,,trial: phy_slip timed from the pin in shift mode on the lane-route-4 layout (uncommitted copies of the configuration and constraints); shift hold on the slip passes; see lane-shift-pin-1.rst
top-route-3-markers,2026-12-26,d984d87,ltm_top,6_2_route (two passes again),,,,,,0,1727,"marker report of the second detailed-routing pass on top-route-3's global route: markers spread along the whole spine, most at its middle, mostly M2 pin access; see top-route-3.rst"
top-trunk-m6-1,2026-12-26,536e692,ltm_top,6_1_groute (trial),,,-0.058,-0.580,0.019,0,,trial on top-route-4's placement: trunk rule double width on M6/M7 only and 4x spacing on M2-M5; partition pin 189.5 ps (210.5); slips -47.5 to -58.3 ps at GR; hold sessions left out; see top-route-4.rst
top-route-4,2026-12-27,520f5ce,ltm_top,6_final,,,-0.053,-0.365,0.008,0,0,slip gated by scan_en; default-width trunk; detailed routing 0 violations in 7 passes (3 h 11 min); slips -41.6 to -53.3 ps extracted; record counter -19.6 ps; hold +8 ps; ECO changed 5 cells to SLVT; see top-route-4.rst
liberty-slew-1,2026-12-27,a25ba6c,ltm_lane,views (trial),,,,,,,,partition Liberty against its netlist: checks are scalars at an ideal edge and carry no derate; derated tables in clock and data edge bring the Liberty check from 128 to 3 figures outside 15 ps at SS (29 to 5 at FF); not applied; see liberty-slew-1.rst
top-route-4-eco2,2026-12-27,6b9c401,ltm_top,6_3 to 6_6 ECO (stopped),,,-0.053,,0.031,,717,"ECO again on top-route-4's routed layout with the database written before extraction: 7 slew buffers, 4 resized, 5 SLVT; shift sessions saw the AXI registers untimed (clock gate enable held at 1); routing of 40 nets reroutes the whole layout (57 min first pass, 717 violations), stopped in its second pass; see top-route-4.rst"
top-route-5,2026-12-27,7d6b6e2,ltm_top,6_final,,,-0.047,-0.300,0.005,0,0,third slip attempt: double-width M6/M7 trunk; A1 pin 169.1 ps routed; slips -30.6 to -47.1 ps; record counter +3.7 ps; flow times registers behind clock gates in shift; detailed routing 2 h 59 min at 12 threads; ECO changes nothing (swaps take wires); see top-route-5.rst
lane-release-1,2026-12-27,a25ba6c,ltm_lane,signoff --release,31519,4424.8,-0.011,-0.011,-0.050,,0,release run on lane-route-4's layout: 28 passed; slack fails (the open slip items); record figures match; 2 h 28 min at 2 threads beside top-route-5
top-record-5,2026-12-27,7d6b6e2,ltm_top,signoff (groups),,6559.2,-0.047,-0.300,0.006,,0,top-route-5 figures recorded: placement design bench power routing parasitics constrained exceptions pass; slack open on the 8 slips only (shift-mode hold met); power 10.4 mW for the top's cells
flat-reports-2,2026-12-27,7d6b6e2,ltm_top,flat,,,-0.055,-0.354,0.005,,,flat timing of top-route-5 with its partitions: only the 8 slips fail (func SS); every context passes; shift passes; Liberty check 126 of 352 outside at SS; see flat-reports-2.rst
top-crossings-5,2026-12-27,f75cc20,ltm_top,signoff --only crossings,,,,,,,,crossings pass on top-route-5 once the stale scan_out[9] entry is removed
top-release-1,2026-12-27,f75cc20,ltm_top,signoff --release,37153,6559.2,-0.047,-0.300,0.006,,14,"release run on top-route-5: 22 passed; fails slack, electrical, clocks (open), crossings and constrained (stale entries since removed), rtl (AXI FSM recoding), drc (M6.W.3 x10, M4.W.3 x4), levels (partition GDS rewritten); 1 h 27 min at 7 threads; see release-1.rst"
top-power-5,2026-12-27,85adbaa,ltm_top,"signoff --only power,ir --record",,,,,,,,"power and IR drop of top-route-5 with each partition drawing its 31.6 mW: 263.2 mW, 1.85% VDD, 1.73% VSS (the release run left the partitions out: 10.4 mW, 0.44%)"
lane-signoff-5,2026-12-27,c030cf7,ltm_lane,signoff,31519,4424.8,-0.011,-0.011,-0.050,,0,"lane-route-4 layout, GDS written again by the content-hashed rule: OPEN, 27 passed, open slack (slip); drc sampled 36 of 120 windows and missed the M4.W.3 jog of clock_phy_root present in every partition; see lane-signoff-5.rst"
lane-route-5,2026-12-27,185b882,ltm_lane,route,31519,,-0.011,-0.011,0.003,,0,"branch next-partition: slip timed from the pin in shift, derated Liberty tables, PHY branch rule three times the width on M4-M7; 2 h 10 min to GDS at 3 threads (detailed routing 1 h 48 min, 6 passes); see lane-route-5.rst"
lane-signoff-6,2026-12-27,185b882,ltm_lane,signoff,31519,4424.8,-0.011,-0.011,0.006,,0,"lane-route-5 (branch next-partition): slack open on the functional slip only (shift hold +5.9 ps, was -49.7); record failed on the improved hold, updated on the branch; see lane-route-5.rst"
top-route-6,2026-12-27,c030cf7,ltm_top,route,,,-0.049,-0.929,0.005,,0,"rebuild for rtl, DRC, clock and data slew: synth -nofsm, trunk 3x width on M6/M7, leaf split at 40 um, wires over 80 um buffered, derated partition Liberty; detailed routing 0 violations in 8 passes, 5 h 13 min at 12 threads; flow figures; see top-route-6.rst"
top-check-6,2026-12-27,c030cf7,ltm_top,"signoff --only electrical,clocks,levels,rtl",,,,,,,,"top-route-6: electrical (data slew 261.1 ps) and rtl pass, rows removed; clocks open (72.1 ps at TT, 2 pins, 80 um leaf with a dummy load); levels open only on the partition's open run"
top-check-6b,2026-12-27,c030cf7,ltm_top,"signoff --only slack,drc",,,-0.049,,,,,"top-route-6: slips -41.8 to -48.5 ps; 71 PHY data inputs -19.3 ps setup at SS under the derated partition Liberty (new, not settled by flat timing); hold met; DRC not finished at landing"
flat-func-slow-6,2026-12-27,c030cf7,ltm_top,flat (func SS only),,,-0.056,-1.176,0.026,,,"top-route-6 with its partitions, flow netlists and parasitics: slips -56.0 ps; PHY inputs -22.0 ps setup (a2 a3 b2 b3; +17.4 in flat-reports-2) from about 300 more hold buffers on the PHY data paths; hold +26 ps; other modes and corners not run"
flat-func-fast-6,2026-12-27,c030cf7,ltm_top,flat (func FF only),,,0.059,0.000,0.005,,,"top-route-6 with its partitions, sign-off netlists and FF parasitics (top-check-6b, lane-signoff-5): PHY inputs hold +23.8 ps at FF (+15.3 in flat-reports-2), so the extra padding bought 8.5 ps of FF hold for 39.4 ps of SS setup; every path meets setup and hold; see top-route-6.rst"
lane-signoff-7,2026-12-27,34b4f65,ltm_lane,signoff,31519,4424.8,-0.011,-0.011,0.006,,0,"lane-route-5 from the main line with the lock compared: OPEN, 27 passed, slack open on the functional slip only; DRC sampled 36 of 120 windows; see lane-route-5.rst"
top-route-7,2026-12-27,e5e1391,ltm_top,route,36665,6620.7,-0.066,-0.505,0.004,,0,"rebuild on lane-route-5: tree without the builder's double-spacing rule, leaf split past dummy loads, PHY inputs' hold margin 3 ps; detailed routing 24 min 38 s at 12 threads (0 violations, 7 passes; 5 h 13 min in top-route-6); floorplan to GDS about 1 h 25 min; flow figures; see top-route-7.rst"
top-signoff-7,2026-12-27,7663079,ltm_top,signoff,36665,6620.7,-0.066,,0.009,,0,"top-route-7 with lane-signoff-7: 25 passed; clocks (50.9 ps at TT) and DRC (240 windows, no W.3) pass but failed on stale pending rows, now removed; slack open: slips -65.8 ps (trunk centre net on M4), 3 PHY inputs -3.7 ps; levels open on the partition's slip; see top-route-7.rst"
flat-reports-3,2026-12-27,7663079,ltm_top,flat (both modes SS and FF),,,-0.074,-0.571,0.005,,,"top-route-7 on sign-off exports: slips -73.9 ps, PHY inputs -6.1 ps setup at SS and +11.4 ps hold at FF; shift passes; liberty-check passes at SS and FF (352 figures within 15 ps); check-targets 15 of 16 (PHY flop arrival 268.1 ps against 250); see top-route-7.rst"
lane-drc-seed2,2026-12-27,7663079,ltm_lane,"signoff --only drc --seed 2",,,,,,,0,"lane-route-5: DRC on another draw of 36 of the 120 windows passes (PASS 3 of 3 items, 1173 s at 2 threads)"
views-7,2026-12-27,55aea37,both,make views,,,,,,,,"hand-off views of lane-route-5 and top-route-7: GDS, LEF, Liberty at SS/TT/FF (one session a corner; the partition's with derated setup/hold tables, the top's with write_timing_model's scalar checks), netlists, SPEF per corner, SDC per mode; the first try stopped on the top's table pass (reference-pin input delay at aux_a_rx)"
trunk-layers-1,2026-12-27,7663079,ltm_top,trial global route,,,-0.031,-0.205,0.019,,,"top-route-7's hold-repaired database routed globally with the clock layer range at M6-M7: trunk guides leave M4 (clock_centre 252 um on M6), slips -23 to -31 ps at global routing against -83 to -91 ps, PHY inputs +2.5 ps setup at SS and +48 ps hold at FF (pads sized on the M5 estimate); see top-route-8.rst"
ci-check-65e8147,2026-12-27,65e8147,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 1939 s"
top-drc-seed2,2026-12-27,7663079,ltm_top,"signoff --only drc --seed 2",,,,,,,0,"top-route-7: DRC on another draw of 240 of the 1,200 windows passes (3 of 3 items, 4062 s at 8 threads); no W.3 marker"
ci-check-ea3b996,2026-12-28,ea3b996,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 1473 s (beside the first attempt of signoff-run-2)"
signoff-run-2a,2026-12-28,ea3b996,both,make signoff from a clean checkout,,,,,,,,"stopped after 56 min: two makes removed each other's kit hash file (build-ltm_lane FAIL in 0 s); fixed in c2343cb; see signoff-run-2.rst"
lane-route-6,2026-12-28,c2343cb,ltm_lane,route,31519,4424.8,-0.010,-0.010,0.002,,0,"the partition built by make signoff (signoff-run-2) at 7 threads, same flow as lane-route-5: 1849 s from its clock tree to GDS and views; flow figures; see signoff-run-2.rst"
lane-signoff-8,2026-12-28,c2343cb,ltm_lane,signoff,31519,4424.8,-0.010,-0.010,0.004,,0,"lane-route-6 in signoff-run-2: OPEN, 27 passed, slack open on the functional slip only (-10.3 ps); port skew 22.2 ps, clock-pin slew 54.6 ps, IR 0.34%; 2867 s at 3 threads"
top-route-9,2026-12-28,b981258,ltm_top,route,36665,6572.4,-0.039,-0.288,-0.001,,0,"the top built by make signoff (signoff-run-2) on lane-route-6, flow of top-route-8 (trunk on M6/M7 at global routing, PHY pads sized there): global routing -30 ps; detailed routing 0 violations in 5 passes, 12 min 09 s at 12 threads; the FF hold ECO failed three ways and was taken off the GDS path (b981258); flow figures of the final stage; see signoff-run-2.rst"
top-signoff-9,2026-12-28,b981258,ltm_top,signoff,36665,6572.4,-0.039,-0.288,-0.005,,0,"top-route-9 with lane-signoff-8: OPEN, 27 passed; slack open: slips -39.2 ps (best worst figure), 19 PHY inputs -5.5 ps hold at FF; levels open on the partition; DRC 240 windows pass; 3091 s at 7 threads; see signoff-run-2.rst"
views-9,2026-12-28,b981258,both,make views,,,,,,,,"hand-off views of lane-route-6 and top-route-9 in signoff-run-2: 22 files, 806 s"
flat-reports-4,2026-12-28,b981258,ltm_top,flat (both modes SS and FF),,,-0.047,-0.344,-0.005,,,"top-route-9 with lane-route-6 on the sign-off exports of signoff-run-2: slips -47.2 ps at SS, PHY inputs +47.7 ps setup at SS and -5.2 ps hold at FF; shift passes; liberty-check passes (352 figures within 15 ps at SS and FF, largest 13.2 ps); check-targets 16 of 16 (PHY flops 241.8 ps); see signoff-run-2.rst"
signoff-run-2,2026-12-28,c2343cb,both,make signoff from a clean checkout,,,,,,,,"stopped at the top's FF hold ECO (three tries recorded); final stage from the routed layout (b981258) and the later steps by hand in the script's order: partition OPEN (lane-signoff-8), top OPEN 27 passed (top-signoff-9), flat FAIL on the open items, liberty, targets, views and gate-level checks pass; measured steps add up to about 2 h 35 min; see signoff-run-2.rst"
ci-check-7fcc989,2026-12-28,7fcc989,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 1184 s"
eco-reroute-1,2026-12-28,bb969b7,ltm_top,routed hold ECO (FF func session),,,0.078,,0.004,,0,"on top-route-9: 31 hold cells, every signal wire cleared and the layout routed again on its guides, 0 violations in 5 passes, 18 min at 12 threads; FF hold -5.5 to +3.7 ps; slips at SS -39.2 to -38.0 ps in a scratch timing session; see eco-reroute-1.rst"
budgets-9,2026-12-28,33ae70d,both,port budgets (scripts/port_budgets.tcl),,,,,,,,"on the sign-off exports of top-route-9 and lane-route-6, four one-corner sessions, 1380 s at 2 threads: trunk to the partition pins 170.7 to 177.9 ps late at SS, 126.0 to 132.0 ps at FF; derived slip output 858.6 to 864.8 ps at SS against the partition's 800 and its room of 818; derived minimum input -122.8 to -116.8 ps at FF against -90; specification, section Port budgets"
lane-route-7,2026-12-28,bb969b7,ltm_lane,route,31519,4424.8,-0.010,,0.004,,0,"the partition built by make signoff (signoff-run-3), flow of lane-route-6: views byte for byte those of lane-route-6; the final report reads the parasitics per corner (fast hold +4.3 ps, +1.7 ps read once); see signoff-run-3.rst"
lane-signoff-9,2026-12-28,bb969b7,ltm_lane,signoff,31519,4424.8,-0.010,,0.004,,0,"lane-route-7: OPEN, 27 passed, slack open on phy_slip alone (-10.3 ps); 3265 s at 3 threads; see signoff-run-3.rst"
top-route-10,2026-12-28,bb969b7,ltm_top,route with routed hold ECO,36665,6574.7,-0.038,-0.283,0.004,,0,"the top built by make signoff (signoff-run-3) on lane-route-7: as top-route-9 to detailed routing (0 violations, 13 min 45 s), then the routed hold ECO on the GDS path (31 cells, whole layout routed again on its guides, 0 violations); FF hold -5.5 to +3.7 ps; see signoff-run-3.rst"
top-signoff-10,2026-12-28,bb969b7,ltm_top,signoff,36665,6574.7,-0.038,-0.283,0.004,,0,"top-route-10 with lane-signoff-9: OPEN, 27 passed; slack open on the slips alone (-38.0 ps, 282.7 ps over 8); every hold passes (FF func +3.7 ps); data slew 265.8 ps, clock-pin slew 50.5 ps, IR 1.85%/1.73%; levels open on the partition; 3544 s at 7 threads; see signoff-run-3.rst"
views-10,2026-12-28,bb969b7,both,make views,,,,,,,,"hand-off views of lane-route-7 and top-route-10 in signoff-run-3: 22 files, 1041 s"
flat-reports-5,2026-12-28,bb969b7,ltm_top,flat (both modes SS and FF),,,-0.046,-0.338,0.004,,,"top-route-10 with lane-route-7 on the sign-off exports of signoff-run-3: slips -45.6 ps at SS; PHY inputs +47.1 ps setup at SS and +4.0 ps hold at FF; shift passes; liberty-check passes (largest difference 13.3 ps); check-targets 16 of 16 (PHY flops 240.2 ps); see signoff-run-3.rst"
signoff-run-3,2026-12-28,bb969b7,both,make signoff from a clean checkout,,,,,,,,"uninterrupted, 10747 s (2 h 59 min): 12 steps passed, flat failed on the slips; partition OPEN (lane-signoff-9), top OPEN on the slips and levels only (top-signoff-10); see signoff-run-3.rst"
lane-release-2,2026-12-28,5ffd9cf,ltm_lane,signoff --release,31519,4424.8,-0.010,,0.004,,0,"lane-route-7 for release 1.1: FAIL on the open slip alone, 28 passed, recorded figures match; 50 min at 4 threads; see release-2.rst"
ci-check-5ffd9cf,2026-12-28,5ffd9cf,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 1573 s"
top-release-2,2026-12-28,5ffd9cf,ltm_top,signoff --release,36665,6574.7,-0.038,-0.283,0.004,,0,"top-route-10 for release 1.1: FAIL on the open slips and levels alone, 28 passed, recorded figures match; 72 min at 6 threads; see release-2.rst"
lane-slip-probe-1,2026-12-28,33fae1b,ltm_lane,scratch timing and clock tree trial,,,,,,,,"cell swaps on lane-route-7 with its SPEF: every larger cell on the slip path is slower, the slip inverter costs 11.9 ps; one-stage early branch from lane-route-7's placement: slip -22 ps at global routing against -13 ps, clock slew 118 ps at the slip flop; see lane-slip-probe-1.rst"
htree-split-1,2026-12-28,33fae1b,ltm_top,clock tree to global routing (4 variants),,,-0.010,-0.045,0.015,,,"from top-route-10's placement: no tap buffers -44.4 ps, with BUFx24 hubs -49.6 ps, one buffer per branch -9.7 ps (taken), shared taps -13.2 ps, against -29.7 ps for top-route-10 at global routing; figures of the variant taken; see htree-split-1.rst"
lane-route-8,2026-12-28,6d67a08,ltm_lane,routed (signoff-run-4),31518,4442.1,0.004,0.000,0.006,0,0,"slip flop drives the port buffer with no inverter: slip +3.6 ps at SS against the 800 ps budget (-10.3 ps on lane-route-7); 1735 s at 7 threads"
lane-signoff-10,2026-12-28,6d67a08,ltm_lane,signoff run,31518,4442.1,0.004,,0.006,,0,"FAIL: 26 passed, clocks failed on one clock pin at 60.5 ps at TT (limit 60); slack passes, so the pending row of the slip was removed; mutants 100% and 90%, IR 0.34%; 2521 s at 3 threads"
top-route-11,2026-12-28,0c0c520,ltm_top,routed with ECO (signoff-run-4),36665,6720.6,-0.021,-0.121,0.001,0,0,"H-tree with one buffer per branch, buffer pairs set apart after GRT-0229 at 6d67a08; slips -21.1 ps at SS (-38.0 ps on top-route-10); 52 min from the clock tree at 12 threads"
top-signoff-11,2026-12-28,0c0c520,ltm_top,signoff run,36665,6720.6,-0.021,-0.121,0.001,,0,"FAIL: 26 passed, clocks failed on 2 clock pins at 60.9 ps at TT, slack open on the 8 slips (-21.1 ps, 121.1 ps in all), levels open; hold +0.7 ps at FF; IR 1.85% and 1.73%; mutants 90% and 95%; 3574 s at 7 threads"
flat-reports-6,2026-12-28,0c0c520,ltm_top,flat (both modes SS and FF),,,-0.026,-0.160,0.001,,,"top-route-11 with lane-route-8 on the sign-off exports of signoff-run-4: slips -26.3 ps at SS; PHY inputs +33.5 ps setup at SS and +0.7 ps hold at FF; shift passes; see signoff-run-4.rst"
views-11,2026-12-28,0c0c520,both,make views,,,,,,,,"hand-off views of lane-route-8 and top-route-11 in signoff-run-4: 1044 s"
signoff-run-4,2026-12-28,6d67a08,both,make signoff from a clean checkout (completed by hand),,,,,,,,"the top's first global routing stopped (GRT-0229); the top was rebuilt by hand at 0c0c520 and the remaining steps run in order; partition FAIL on one clock pin's slew (lane-signoff-10), top FAIL on clock-pin slew with slips and levels open (top-signoff-11), flat fails on the slips (-26.3 ps), liberty check misses at 1 of 352 figures (15.05 ps); see signoff-run-4.rst"
ci-check-609337f,2026-12-28,609337f,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, about 1070 s"
wire-width-probe-1,2026-12-28,0c0c520,ltm_top,scratch timing of the routed top,,,,,,,,"sign-off's SPEF reads the trunk's 96 nm M6 and M7 wires at the minimum width's resistance (clock_centre_east 1800 ohm for 121 um), while the global router's estimate divides it by the width ratio; slips with the wide wires' resistance divided by three +7.4 ps, with their capacitance doubled as well -31.1 ps, so the slack item stays a design miss; see wire-width-probe-1.rst"
clock-leaf-trial-1,2026-12-28,3713ef4,both,clock tree from the detailed placements of signoff-run-4,,,,,,,,"leaf slew repair at 52 ps on estimated wires at SS: worst leaf estimate 51.2 ps in the partition (78.2 ps before) and 51.6 ps at the top (74.6 ps); the partition's clock repair then gave setup +4 ps and fast hold +12 ps, as lane-route-8"
liberty-early-1,2026-12-28,4ad63ad,ltm_lane,views and Liberty check on lane-route-8 and flat-reports-6,,,,,,,,"early copies of the slow and fast views lower the clock-to-output tables by up to 20.9 ps and 10.4 ps; the Liberty check reads them as minimum views and passes 352 of 352 figures at SS and FF (it missed one at SS by 0.05 ps); its three planted bad views are still caught"
slip-port-probe-1,2026-12-28,609337f,both,scratch timing of the sign-off exports of signoff-run-4,,,,,,,,"without port buffers: partition slip +11.8 ps with SDFHx1 and +33.2 ps with SDFHx4 (from +3.6), top slips -6.5 ps (from -21.1); tried in signoff-run-6 and reverted, since sign-off requires a buffer at every digital port; see slip-port-probe-1.rst"
budgets-11,2026-12-28,0c0c520,both,port budgets (scripts/port_budgets.tcl),,,,,,,,"on the sign-off exports of top-route-11 and lane-route-8, four one-corner sessions, 892 s at 4 threads: trunk to the partition pins 160.1 to 173.0 ps late at SS; derived slip output 847.3 to 860.2 ps at SS against the partition's room of 834 and its 800; derived minimum input -125.9 to -113.9 ps at FF against -90; specification, section Port budgets"
signoff-run-5,2026-12-28,3713ef4,both,make signoff from a clean checkout (stopped),,,,,,,,"stopped after 42 minutes, during the top's placement, to take in the early views and the slip port change; decided nothing"
lane-route-9,2026-12-28,0117844,ltm_lane,routed (signoff-run-6),,,0.021,0.000,0.008,0,0,"leaf slew repair; phy_slip driven by an SDFHx4 with no port buffer; 2366 s at 7 threads beside a CI check"
lane-signoff-11,2026-12-28,0117844,ltm_lane,signoff run,,,0.021,,0.008,,0,"FAIL: electrical fails on port_buffers (phy_slip has no buffer), the clocks row in pending matches nothing; clock-pin slew 41.6 ps at TT (60.5 ps before), port skew 5.1 ps, slip +30.5 ps against 800 ps; 2936 s at 3 threads; see signoff-run-6.rst"
top-route-12,2026-12-28,0117844,ltm_top,routed (signoff-run-6; stopped in its ECO),,,-0.013,,0.030,0,0,"slip port buffers off: slips +25.1 to +29.4 ps at SS in the flow's timing of the routed layout; a new miss in u_merge_west of -13.4 ps from the moved placement; stopped at 22:37 in its last ECO session; see signoff-run-6.rst"
signoff-run-6,2026-12-28,0117844,both,make signoff from a clean checkout (stopped),,,,,,,,"partition built and signed off (lane-signoff-11: clock-pin slew closed, port-buffer rule broken by the slip change), top stopped in its ECO once the change was reverted (1c77f5a); see signoff-run-6.rst"
lane-route-10,2026-12-28,1c77f5a,ltm_lane,routed (signoff-run-7),31518,4429.9,0.002,0.000,0.005,0,0,"leaf slew repair with the slip port buffer; 1675 s at 7 threads"
lane-signoff-12,2026-12-28,1c77f5a,ltm_lane,signoff run,31518,4429.9,0.002,,0.005,,0,"FAIL only on the stale pending row of the clock item; clock-pin slew 42.4 ps at TT, slip +2.2 ps; 2618 s at 3 threads"
lane-signoff-13,2026-12-29,cec23a3,ltm_lane,signoff run (by hand),31518,4429.9,0.002,,0.005,,0,"SIGNOFF PASS: 28 passed on lane-route-10"
top-route-13,2026-12-28,1c77f5a,ltm_top,routed with ECO (signoff-run-7),,,-0.018,-0.121,0.003,0,0,"leaf slew repair; 2931 s at 12 threads"
top-signoff-13,2026-12-29,cec23a3,ltm_top,signoff run,,,-0.018,-0.121,0.003,,0,"FAIL: slack open on the 8 slips (-17.8 ps, 120.5 ps in all), levels failed on lane-signoff-12; clock-pin slew 40.5 ps; IR 1.85% and 1.73%; 2610 s at 7 threads"
flat-reports-7,2026-12-29,cec23a3,ltm_top,flat (both modes SS and FF),,,-0.023,-0.161,0.003,,,"top-route-13 with lane-route-10: fails on the slips alone (-23.1 ps at SS); hold +3 ps at FF; Liberty check passes at SS and FF; check-targets passes"
signoff-run-7,2026-12-29,1c77f5a,both,make signoff from a clean checkout,,,,,,,,"partition FAIL on a stale pending row, then SIGNOFF PASS by hand (lane-signoff-13); top FAIL with slack open and levels on the first partition run; flat fails on the slips; liberty, targets, views, gate-level simulations pass; see signoff-run-7.rst"
top-signoff-14,2026-12-29,55474f3,ltm_top,signoff run (by hand),,,-0.018,-0.121,0.003,,0,"SIGNOFF OPEN: 28 passed, only slack open (the 8 slips, pending); levels passes on lane-signoff-13; top-route-13"
ci-check-55474f3,2026-12-29,55474f3,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 991 s"
lane-slip-root-probe-1,2026-12-29,fb66872,ltm_lane,probe (lane-signoff-13 session),,,0.002,,,,,"slip flop clocked at 84.8 ps, root net's far end at 56.0 ps with 46.4 ps slew; the early buffer and its feed take 28.8 ps of the slip's clock; see signoff-run-8.rst"
lane-route-11,2026-12-29,ad4be05,ltm_lane,routed (signoff-run-8),31518,4430.5,0.013,0.000,0.006,0,0,"slip flop on the early root net: slip +26.2 ps against 800 ps (flow extraction); 2050 s at 7 threads"
top-route-14,2026-12-29,ad4be05,ltm_top,routed with ECO (signoff-run-8),36665,6631.4,0.003,0.000,0.002,0,0,"on lane-route-11: slips met; detailed routing 13 min 33 s, 0 violations; 2600 s at 12 threads"
lane-signoff-14,2026-12-29,ad4be05,ltm_lane,signoff run (signoff-run-8),31518,4430.5,0.013,,0.006,,0,"SIGNOFF PASS: 28 passed; slip +26.2 ps; clock-pin slew 55.8 ps at TT on the slip flop"
top-signoff-15,2026-12-29,ad4be05,ltm_top,signoff run (signoff-run-8),36665,6631.4,0.003,,0.002,,0,"SIGNOFF PASS: 29 passed on top-route-14; slips +8.3 ps, rec_ready +2.9 ps; clock-pin slew 49.3 ps; IR 1.85% and 1.73%"
flat-reports-8,2026-12-29,ad4be05,ltm_top,flat (both modes SS and FF),,,-0.004,-0.016,0.002,,,"top-route-14 with lane-route-11: slips +3.1 ps; fails on 7 rec_ready paths into u_stream (-4.3 ps), whose reference register is 9.1 ps later than in sign-off; Liberty check and check-targets pass"
signoff-run-8,2026-12-29,ad4be05,both,make signoff from a clean checkout,,,,,,,,"2 h 35 min: SIGNOFF PASS at both levels; flat fails on rec_ready (-4.3 ps); liberty, targets, views, gate-level simulations pass; see signoff-run-8.rst"
top-route-15,2026-12-29,4c59f69,ltm_top,VT swap stage on top-route-14,36665,6631.4,0.008,0.000,0.002,,,"93 logic cells of 39 endpoints under 15 ps swapped to SLVT with their wires kept; final stage setup +8.3 ps at SS, hold +2.3 ps at FF"
lane-release-3,2026-12-29,4c59f69,ltm_lane,signoff --release,31518,4430.5,0.013,,0.006,,0,"lane-route-11 for release 1.2: SIGNOFF PASS, 29 passed, recorded figures match; about 25 min at 6 threads; see release-3.rst"
top-release-3,2026-12-29,4c59f69,ltm_top,signoff --release,36665,6631.4,0.008,,0.002,,0,"top-route-15 for release 1.2: SIGNOFF PASS, 30 passed, recorded figures of top-signoff-15 match; rec_ready +12.9 ps; data slew 268 ps; 42 min at 8 threads; see release-3.rst"
views-13,2026-12-29,4c59f69,both,make views,,,,,,,,"25 files: the partition's of lane-route-11, the top's written again from top-route-15"
flat-reports-9,2026-12-29,4c59f69,ltm_top,flat (both modes SS and FF),,,0.003,0.000,0.002,,,"top-route-15 with lane-route-11: passes; slips +3.1 ps, rec_ready +5.6 ps at SS; hold +2 ps at FF; Liberty check (10.0 ps) and check-targets pass"
ci-check-4c59f69,2026-12-29,4c59f69,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 940 s"
budgets-12,2026-12-29,4c59f69,both,port budgets (scripts/port_budgets.tcl),,,,,,,,"sign-off exports of top-route-15 and lane-route-11, both modes at SS and FF, 1022 s: slip window 852.5 to 854.8 ps against 800 in the partition's constraints; hit needs 493.5 against 450; the PHY input and rec_data minimum, scan_out[1] func and three shift maxima stay outside"
lane-route-12,2026-12-30,b7df223,ltm_lane,routed (signoff-run-10),32440,7021.9,0.008,0.000,0.009,0,0,"repaired RTL: 32440 synthesized cells, outline 116.208 x 101.520 um (11797 um2) at 53%; global routing +11 ps; final stage setup +8 ps, hold +32 ps at SS and +9 ps at FF"
top-route-16,2026-12-30,9a1b955,ltm_top,routed with ECO (signoff-run-10),44213,6081.6,-0.010,-0.043,0.001,0,0,"on lane-route-12; 44213 synthesized cells (40408 counted by sign-off); global routing 47 min for 390 overflows at the partitions' spine pins, then setup +8 ps; detailed routing 0 violations; final stage: five slips from the pin miss by up to 10.1 ps at SS"
lane-signoff-15,2026-12-30,b7df223,ltm_lane,signoff run (signoff-run-10),,,,,,,,"unfinished at the session's end: clocks fails on the slip flop's clock-pin slew (91.2 ps at TT against 60); lock, size, structure, design, placement, lvs, equiv, grid, parasitics, electrical, slack, corners, crossings, macros, exceptions, constrained and sdc passed; DRC windows still running"
ci-check-de0b775,2026-12-30,de0b775,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, 4202 s on a loaded machine; one lane mutant survivor in the trace FIFO"
lane-slip-probe-2,2026-12-30,5d132f0,ltm_lane,probe on routed lane-route-12,,,,,,,,"slip flop clock-pin slew 92 ps at every corner from the root net routed 97 um on M3 (a leaf net to the global router); slip slack at SS 8.3 ps with SDFHx1, 5.6 with SDFHx2, 17.0 with SDFHx4"
bench-4,2026-12-30,a9c8531,ltm_top,bench (signoff --only lock design bench),,,,,,,,"inverted AUX reply correlated in aux_correlator, new aux_inverted after registers: bench 16 of 16, runs 55 s on a loaded machine (1693 us simulated, 77 us more); a decoder taking every inverted transaction as a request passes the old bench and fails aux_correlator and aux_inverted; see bench-4.rst"
lane-route-13,2026-12-30,4b3547a,ltm_lane,routed (signoff-run-11),32437,,0.020,0.000,0.009,0,0,"slip flop behind its own BUFx4f on the early root net, SDFHx4: root net on M5 and M4 instead of M3; global routing +18 ps; final stage setup +20 ps, hold +32 ps at SS and +9 ps at FF; slip +21.7 ps against 800 ps"
top-route-17,2026-12-30,4b3547a,ltm_top,routed with ECO (signoff-run-11),,,-0.002,-0.002,0.001,0,0,"on lane-route-13; global routing 47 min again, +15 ps after repair; detailed routing 0 violations; 13 cells swapped to SLVT; final stage: phy_a0_slip -1.5 ps and phy_a1_slip -0.9 ps at SS, the other six slips met"
lane-signoff-16,2026-12-30,4b3547a,ltm_lane,signoff run (signoff-run-11),,,0.020,0.000,0.009,,,"SIGNOFF OPEN: 27 passed, open only the pending outline goal; slip flop clock-pin slew 8.1 ps at TT (worst 41.8 ps); mutants 90% with the trace FIFO survivor"
top-slip-probe-1,2026-12-30,4b3547a,ltm_top,probe on routed top-route-17,,,,,,,,"slips a0/a1 at SS: -1.5/-0.9 ps as built; larger scan_en gate or port buffer worse (-3.6 to -8.0 ps); port buffers removed +13.6/+14.1 ps"
top-slip-eco-1,2026-12-30,bd1ddd1,ltm_top,ECO trial on a copy of top-route-17,,,,,,,,"routed removal of the eight slip port buffers: incremental global routing stopped on the swap's database (GRT-0703); with database edits on 6_6_eco_fast detailed routing stopped after 25 min on DRT-1231 at u_aux_decoder_b/shift[1]/SE; stage taken out (e8f6408)"
top-signoff-16,2026-12-30,4b3547a,ltm_top,signoff run (signoff-run-11),,,-0.0015,,,,,"fails rtl (s_axi_awready and 242 registers, mostly the correlator), slack (phy_a0_slip -1.508 ps, 2 of 128 endpoints), clocks (5 clock pins of u_correlator/rec_fields at 65.7 ps against 60 at TT) and routing (one M3 Corner_Spacing); 22 other checks passed, mutants among them; DRC still running at landing"
ci-check-fa37af6,2026-12-30,fa37af6,both,.ci/run from a clean clone,,,,,,,,"HOME empty, build folder empty: 8 passed, 0 failed, on a machine loaded by signoff-run-11"
lane-route-14,2026-12-31,5df823f,ltm_lane,routed (signoff-run-12),31807,6921.2,0.020,0.000,0.027,0,0,"descrambler tables eight rows a cycle, trace FIFO depth by parameter; die 115.344 x 100.440 um (11,585 um2); setup +21 ps after the tree, +20 ps at global routing; hold +27 ps SS, +12 ps FF"
lane-signoff-17,2026-12-31,80ca510,ltm_lane,signoff run (signoff-run-12),,,0.023,0.000,0.011,,,"27 passed; goals failed only on the stale pending outline row (the goal itself passes at 11,585 um2); row removed and --only size,placement,goals passes; mutants 93.3% and 85.0%; power 30.8 mW"
top-leaf-probe-1,2026-12-30,897cd1b,ltm_top,probe: clock stage rerun from top-route-17's detailed placement,,,,,,,,"mixed tree net clknet_2_0_0_clock_gated_77 (9 flops and a CKINVDCx5p33 dummy load) split; worst register clock-pin slew 51.8 ps at SS estimated (54.3 ps before)"
top-sram-groute-1,2026-12-30,dbbfa01,ltm_top,global route with the trigger queue SRAMs (partition views of signoff-run-11),,,-0.034,-0.711,-0.027,failed,,"eight fakeram_256x64 in two columns east of column 3; die 546.480 x 243.540 um (133,090 um2); slip port buffers removed; global routing stopped after 1 h 44 min (GRT-0116) with 2 overflows at the A2/A3 spine pins; a scratch rerun (30 iterations) routed with none and read -5.9 ps setup, +13 ps hold at FF"
bench-5,2026-12-31,e54e0cb,ltm_top,bench (signoff --only lock design bench),,,,,,,,"16 of 16 items passed with the trigger queue in SRAM, the descrambler repair, the register-bit RTL change and the trigger loss-record checker of the FIFO rule (also 16 of 16 at c216a9e before the checker change); runs 71 s in all against the 40 s guidance; trigger_aux fails on the RTL of main 92725ce (481 of 13,184 trigger records lost)"
lane-bench-desc-1,2026-12-30,5f4f9fe,ltm_lane,partition bench (scr_poly_reload),,,,,,,,"seed loads 3 to 26 cycles after an SCR_POLY write: 6 rounds, 54 blocks wrong on the RTL of main, 0 on the repair; 9 seeds with random reset state pass"
top-place-4,2027-01-01,1e85bc7,ltm_top,detailed placement (signoff-run-13; partition early views of lane-route-15),41627,6133.6,-0.151,-30.726,0.012,,,"die 543.024 x 241.380 um (131,075 um2); spine units spread out of order: trigger drop counter at x = 28 um and trigger flops at 83 um, 450 um west of the queue SRAMs; u_stream 160 um from rec_ready; at placement (ideal clock) drops -110.6 ps, rec_ready into stream_count -127.3 ps, column 0 merge node -107.7 ps; worst overall the PHY inputs against an ideal clock"
top-trigger-region-1,2027-01-01,9a8c9e2,ltm_top,trial: trigger unit fenced east of column 3 and in the SRAM aisle,,,,,,,,"global placement kept the group in its region and put the spine's units in order, but detailed placement stopped (DPL-0036) on 2,418 cells: the column 3 merge node and repair buffers that joined no group had no room outside the region"
top-place-5,2027-01-01,8312334,ltm_top,detailed placement with the east end group (trigger unit, column 3 node and stream output in the spine east of column 3 and in the aisle),46026,6719.9,-0.211,-54.062,0.040,,,"drops -58.1 ps and rec_ready into stream_count +15.0 ps, but the aisle drew the column 3 merge node's cells to a mean 20 um below the spine and u_stream to 80 um below it: head to head in that node -211.3 ps"
lane-route-15,2027-01-01,fc0826e,ltm_lane,routed (signoff-run-13; partition inputs as lane-route-14),31810,6921.2,0.023,0.000,0.027,0,0,"built from an empty folder in 1 h 27 min at 7 threads (detailed routing 50 min): die 115.344 x 100.440 um as lane-route-14; global routing +20 ps; final stage setup +22.9 ps, hold +27.3 ps at SS and +10.9 ps at FF"
top-place-6,2027-01-01,4c2c212,ltm_top,detailed placement with the east end group in the spine only,47702,6936.2,-0.855,-228.446,0.012,,,"the scan stage had replaced the group's 1,150 flops by new instances outside the group, so global placement held only their logic: trigger flops in the aisle at y = 177 um, the column 2 node drawn 60 um east and into the aisle; -855 ps in the column 2 node, -344 ps into the hub's read data, -239 ps to the drop counter"
top-place-7,2027-01-01,8e1ceb0,ltm_top,detailed placement with the east end group rejoined after scan (8,191 cells),45801,6655.0,-0.151,-38.418,0.014,,,"at placement (ideal clock): drop counter +36.3 ps, rec_ready into stream_count +129.9 ps, hub read data +26.0 ps, slips +48.5 ps; the column 2 merge node, kept out of the east end, sits partly in the SRAM aisle (mean y 80 um) and reads -125.6 ps head to head; worst overall the PHY inputs against an ideal clock, as in every top placement"
top-place-8,2027-01-01,cdf1694,ltm_top,trial placement with the east end region from the middle of column 3 (x = 434.376 um),44046,6416.0,-0.151,-22.028,0.014,,,"every spine unit in the spine and in order; at placement (ideal clock) drop counter +17.9 ps, stream and hub clear +56.3 ps, hub read data +3.5 ps, slips +154.0 ps, worst merge path +6.3 ps (count into a column 0 horizon); the worst paths left are the PHY inputs against an ideal clock"
bench-6,2027-01-01,3cbae41,ltm_top,"signoff --only lock,design,bench,coverage,mutants (-j 2)",,,,,,,,"bench 16 of 16 with merge_aux and merge_aux_trigger (runs 65 s in all); stream 1,000 records per 1,000 cycles, trigger latency 9, AUX order 4.5 ns; coverage 99.27% of lines and 97.45% of branches; mutants 93.3% (28 of 30) and control 95%"
top-route-18,2027-01-01,8e1ceb0,ltm_top,build on top-place-7 (signoff-run-13),,,-0.213,-16.984,-0.089,,,"after the tree and its repair -213 ps of setup at SS (TNS -17 ns), all in the column 2 merge node that the east end region had pushed into the SRAM aisle; -219 ps into the global routing stage; stopped by hand after 1 h 33 min of global routing without a result, since top-place-8 had met those paths"
lane-signoff-18,2027-01-01,3cbae41,ltm_lane,signoff run (signoff-run-13; -j 3 on lane-route-15),31807,,0.023,0.000,0.011,,0,"SIGNOFF PASS: 28 passed; setup +22.9 ps at SS, hold +10.6 ps at FF; clock-pin slew 38.4 ps at TT, port skew 13.3 ps; IR 0.39%; power 30.8 mW; DRC 0 on 36 of 132 windows; coverage 98.8% and 96.9%; mutants 100% and 90% (93.3% and 85.0% by the bench alone); 4 h 19 min on a machine shared with the top builds and CI"
ci-check-cdf1694,2027-01-01,cdf1694,both,.ci/run from a clean clone (HOME empty),,,,,,,,"9 passed, 0 failed (flow group 3: ci-flow, synth-ltm_top, early; function group 6: lint, model-test, merge-unit, formal, bench, mutants) in about 2 h 47 min on a machine shared with both levels' builds and sign-off (bench 4,184 s, mutants 5,677 s)"
top-route-19,2027-01-01,c00afb1,ltm_top,build on top-place-8 (signoff-run-13),,,-0.043,-0.279,0.014,,,"after the tree and its repair -43 ps of setup at SS (TNS -0.28 ns), hold +14 ps at SS and -35 ps at FF before the hold stages; in global routing when recorded"
top-place-9,2027-01-01,3c58c60,ltm_top,detailed placement on the RTL with the merge nodes' bounds (signoff-run-14),51513,7245.4,-0.303,-135.672,0.020,,,"synthesized 45,753 cells (41,257 without buffers and ties); die 543.024 x 241.380 um as top-place-8; the chain of merge nodes drawn east by about a column (west node at mean x 223 um, column 2 node at mean x 480 um and spread over the SRAM aisle from y = 8 to 172 um); -303 ps in the column 2 node, from its occupancy to its bound (31 levels) and head to head (30 levels)"
top-place-10,2027-01-01,634f3c3,ltm_top,global placement with a region over each column node's whole column,,,,,,,,"stopped in global placement (GPL-0301, utilization 175%): the placer counts every region as taken for the cells outside it, and the four regions covered the whole spine"
top-place-11,2027-01-01,ec69c34,ltm_top,detailed placement with each column node in a 60 um window about its column's middle (signoff-run-14),51971,7322.5,-0.156,-71.899,0.031,,,"nodes in order (mean x 65, 198, 319 and 475 um) and inside the spine; the worst paths are the PHY inputs against an ideal clock (-156 ps); inside the spine at SS on estimated wires: column 0 node occupancy to bound -138 ps, column 2 head to head -129 ps, west node head to output -127 ps, correlator -126 ps, hub -116 ps, count to horizons -90 ps; about 960 correlator cells and 900 hub cells outside the spine, in the rows south and north of the SRAM columns and in their aisle"
top-place-12,2027-01-01,dbe1e03,ltm_top,detailed placement with the bound in two register stages and the column node windows (signoff-run-14),49819,7180.5,-0.151,-22.786,0.032,,,"46,785 synthesized cells (42,233 without buffers and ties, over the size limit of 42,000, so the RTL was changed again); inside the spine at SS on estimated wires every merge path met (+4.2 ps worst, west node head to output), the bound +6.0 ps; only the hub's read data failed (-105.4 ps, address_seen to rdata through about 500 ps of wire buffers: the hub between the AXI slave at the west end and the east end)"
lane-route-16,2027-01-01,5582065,ltm_lane,routed (signoff-run-14; partition inputs as lane-route-15),31810,6921.2,0.023,0.000,0.028,0,0,"built from an empty folder in 1 h 24 min at 8 threads (detailed routing 48 min, 0 violations): die 115.344 x 100.440 um; global routing +20 ps; final stage setup +23 ps, hold +28 ps at SS and +10 ps at FF, the figures of lane-route-15"
top-place-13,2027-01-01,e5727fc,ltm_top,detailed placement with the column node windows (signoff-run-14),49300,7112.3,-0.173,-23.228,0.030,,,"45,921 synthesized cells (41,710 without buffers and ties); inside the spine at SS on estimated wires every merge path met (+2.4 ps worst, column 1 occupancy to the bound's first register), only the hub's read data failed (-173.4 ps, address_seen to rdata); the top's build top-route-21 starts here"
top-place-14,2027-01-01,e5727fc,ltm_top,trial: detailed placement without the column node windows,48364,7001.8,-0.204,-49.789,0.041,,,"the hub met (+10.2 ps) but the column 2 merge node failed again, head to output -203.6 ps and head to head -173.8 ps, as in top-place-9"
top-route-21,2027-01-01,89c0957,ltm_top,build on top-place-13 (signoff-run-14),,,-0.351,-7.713,-0.183,,,"the clock stage first stopped in its group balancing (invalid command name NULL, mended in 89c0957); on the second try the tree builder's clones of five clock gates in the hub and the correlator (175 registers) had no clock net after the tree, so the build was stopped after the tree (-351 ps after the tree at SS, before its repair)"
top-place-15,2027-01-01,5d72a2d,ltm_top,detailed placement with a window for the column 2 merge node only (signoff-run-14),50032,7212.4,-0.151,-22.081,0.012,,,"worst paths the PHY inputs against an ideal clock (-151 ps); inside the spine at SS on estimated wires: AUX B FIFO arrival pointer to arrival_lost -16.2 ps, hub read data -10.9 ps, count into the column 0 horizon -1.6 ps, every other path met; the top's build top-route-22 starts here"
top-route-20,2027-01-01,3c58c60,ltm_top,build on top-place-11 (RTL of 32d3a82; signoff-run-14),,,-0.166,-16.286,0.014,failed,,"after the tree -393 ps (TNS -104 ns), after its repair -166 ps (TNS -16 ns) at SS, hold +14 ps at SS; global routing with 30 congestion iterations and congestion allowed stopped after 65 min in the 20th extra iteration on a router error, GRT-0228 (horizontal edge usage 65,439 against a limit of 3,300 at routing cell (184, 192), x = 104.9 um, y = 109.4 um: the spine pins at the north edge of partition A0)"
model-1,2027-01-01,b14c501,both,make model (four threads),,,,,,,,"merge_messages 8,266,717 states 132 s, merge_link_cycle 2,177,132 states 199 s, trace_fifo_cycle 8,520,264 states 64 s: all pass; the merge models carry the bound of 5582065 (one register, the output register among the candidates), not the two-stage form as built"
bench-7,2027-01-01,e5727fc,ltm_top,"signoff --only lock,design,bench,coverage,mutants (-j 2)",,,,,,,,"bench 16 of 16 with merge_aux_pair (47,070 trigger records offered and delivered, none lost, worst hold 1,625 cycles against 1,666), runs 53 s in all; stream 1,000 records per 1,000 cycles, trigger latency 9, AUX order 4.5 ns; coverage passes; mutants pass, 28 of 30 (all) and 19 of 20 (control) caught or hung with 3 equivalent left out, survivors in lane_block_lock (a reset constant), lane_sat_counter (the overflow value) and top_clocks (release_count bit 2); 2 h 41 min in all on a machine shared with both levels' runs"
top-route-22,2027-01-01,5d72a2d,ltm_top,build on top-place-15 (signoff-run-14),,,-0.454,-1.886,0.012,,,"after the tree -462 ps (TNS -12.7 ns), after its repair -454 ps (TNS -1.9 ns) at SS, hold +12 ps at SS and -30 ps at FF before the hold stages; worst paths read alone at SS in the AUX B FIFO (head_entry to rec_fields -187 ps); the tree builder's cloned clock gates all had their clock; in global routing when recorded (21st of 30 extra iterations after 40 min)"
