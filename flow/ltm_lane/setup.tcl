# Lane partition settings

set design ltm_lane

# synthesis
set synth_blackboxes {}
set synth_args {}
set synth_clock_gate_min 8
set synth_abc_script speed
set synth_period 1000

# views of hardened blocks inside this level
set flow_views {}

# constraints
# No check_setup finding is accepted in the partition.
set check_setup_waived {}

# floorplan
# The outline gives the synthesized cells 53% of the free area, with the
# aspect of the plan's 116 x 100 um outline.
set floorplan_utilization 0.53
set floorplan_aspect 1.16
set floorplan_margin 1.08
set floorplan_halo 2.0
set floorplan_sram_gap 0.96
set floorplan_phy_band 5.0

# Pins sit on the north and south edges, which only a vertical layer crosses.
# M5 is the highest vertical layer of the partition, and the top reaches it
# from its own M5 and M7. M6 runs parallel to those edges, so an M6 pin there
# could be reached only from above.
set floorplan_pin_layer M5

# M1 carries only cell pins and rails, so signals route on M2 to M6.
set route_signal_layers M2-M6
set route_clock_layers M4-M6

# tap cells
set tap_distance 25
set tap_row_min_width 0

# power grid
# The M6 straps are the partition's supply pins. The M5 straps cross the
# SRAMs' M4 supply pins.
set pdn_pin_layers M6
set pdn_rails {M1 M2}
set pdn_straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_grids {{sram {fakeram_256x64 fakeram_256x128} M4 M5}}

# scan chains
# A chain is {number clock_port}. Chains on one clock share its flops, split
# by location.
set scan_chains {{0 core_clk} {1 core_clk}}
# The PHY flops head the chains, since they take the early clock branch
set scan_head_ports {phy_data* phy_valid phy_slip}

# placement
# The target density is raised by the placer itself once scan, ties and
# padding fill more of the free area.
set place_density 0.65
set place_padding 1
set detail_padding 0

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The PHY flops' branch runs straight from the pin, in SLVT, on wide wire
set clock_early_root_buffer BUFx16f_ASAP7_75t_SL
set clock_early_buffer BUFx12f_ASAP7_75t_SL
# The slip flop's own buffer on the root net, beside it, and the slip flop's
# master: the strongest scan flop of the kit gave 9.5 ps more slip slack than
# SDFHx1 on the routed layout of lane-route-12 at SS (lane-slip-probe-2)
set clock_slip_buffer BUFx4f_ASAP7_75t_SL
set clock_slip_flop SDFHx4_ASAP7_75t_SL
# Widths on M4 to M7 are odd multiples of the minimum: at twice the width, a
# jog of the branch's M4 wire broke M4.W.3 in every partition
set clock_early_spacing {*2}
set clock_early_width {M1:M3 *2 M4:M7 *3 M8:M9 *2}
set clock_cluster_size 20
set clock_cluster_diameter 40
# Leaf slew repair (flow/lib/clock_leaves.tcl), as at the top: a leaf that
# also carried an SRAM's clock pin, estimated at 70.8 ps at SS, read 60.5 ps
# at TT once routed (lane-signoff-10), against the limit of 60 ps at TT.
set clock_slew_limit 52.0
set clock_leaf_span 40.0

# repair of slew and capacitance, in percent of their limits
set repair_slew_margin 0
set repair_cap_margin 0

# repair after the tree, in ps
# The hold margin covers the few picoseconds that flat timing loses against
# the partition alone.
set repair_setup_margin 20
set repair_hold_margin 15
set repair_hold_buffers 20

# routing
# Lower layers keep more room for pin access, since the lane is dense.
set route_adjustments {M2 0.5 M3 0.4 M4-M6 0.2}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
