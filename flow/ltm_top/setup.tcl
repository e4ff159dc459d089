# Top level settings

set design ltm_top

# synthesis
set synth_blackboxes {ltm_lane}
set synth_args {}
set synth_clock_gate_min 8
set synth_abc_script speed
set synth_period 1000

# views of hardened blocks inside this level
set flow_views [list [dict create \
    lef $::env(FLOW_BUILD)/ltm_lane/views/ltm_lane.lef \
    slow $::env(FLOW_BUILD)/ltm_lane/views/ltm_lane_slow.lib \
    fast $::env(FLOW_BUILD)/ltm_lane/views/ltm_lane_fast.lib \
    typical $::env(FLOW_BUILD)/ltm_lane/views/ltm_lane_typical.lib]]

# constraints
# The partitions tie their scan outputs low until the chains are stitched, so
# their timing views give these ports no arrival.
set check_setup_waived {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# floorplan
set floorplan_margin 1.08
set floorplan_halo 2.0
set floorplan_phy_margin 5.0
set floorplan_side_margin 6.0
set floorplan_channel 8.0
set floorplan_spine 30.0

# PHY and clock pins on the north and south edges take the vertical M5, the
# pins on the west and east edges the horizontal M4.
set floorplan_pin_layer M5
set floorplan_side_pin_layer M4
set route_signal_layers M2-M7
set route_clock_layers M4-M7

# tap cells
# Rows narrower than 5 um are dropped, which leaves no rows in the channels
# between partitions and in the side margins beside them.
set tap_distance 25
set tap_row_min_width 5.0

# power grid
# Rails and M5 and M6 straps feed the spine and margins. M7 straps cross the
# partitions and join their M6 supply pins. M8 and M9 form the mesh under the
# bumps, which stand on a 50 um pitch for each rail.
set pdn_pin_layers M9
set pdn_rails {M1 M2}
set pdn_straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.128 10.8 1.0}
    {M8 1.6 0.8 25.0 2.0}
    {M9 1.6 0.8 25.0 2.0}
}

# pdngen's default via arrays between M6 and M7 and between M8 and M9 break
# the spacing rules, so those connections get a cut pitch.
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set pdn_macro_grids {{partition ltm_lane M6 M7 0.078}}

# placement
set place_density 0.60
set place_padding 1
set detail_padding 0
