# Partition abstract and timing view of one corner
source flow/lib/flow.tcl

# Load one corner only, or the view gets the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set views $flow_out/$::env(FLOW_VIEW_DIR)
flow_read_kit [list $corner]
flow_read_db $stage

# Read the constraints without the port driver, which the top adds itself
set ::timing_view 1
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    read_spef $flow_out/6_final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write the timing view, without the clock's source latency
file mkdir $views
set_clock_latency -source 0 [all_clocks]
set view $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
puts "FLOW wrote $view"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "FLOW wrote $views/$design.lef"
}
