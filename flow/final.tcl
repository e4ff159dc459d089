# Final stage: fill, netlist, parasitics and timing report
source flow/lib/flow.tcl

flow_read_kit
# The routed layout, or the level's ECO on it
flow_read_db [expr {[info exists ::env(FLOW_FINAL_INPUT)] ? $::env(FLOW_FINAL_INPUT) : "6_2_route"}]

# Fill the rows with the fillers of both flavours, since an SLVT cell needs
# an SLVT filler beside it, and check the result
set fillers {}
foreach cell $fill_cells {
    lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}
flow_check_supply placed

# Write the layout before extraction, which drops the router's patches
flow_write_db 6_final
write_def $flow_out/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL*] $flow_out/6_final.v

# Extract once; ASAP7 has a single set of rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef

# Read the parasitics for each corner. Read once with both corners loaded,
# they gave lane-route-6 a fast-corner hold of 1.7 ps against sign-off's
# 4.3 ps, and read for each corner 4.3 ps.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
}

set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set figures [flow_timing_summary 6_final]
report_checks -path_delay max -group_path_count 5 -digits 1 -scene slow > $flow_out/reports/6_final.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scene fast >> $flow_out/reports/6_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_out/reports/6_final.timing.rpt
report_clock_latency -include_internal_latency >> $flow_out/reports/6_final.timing.rpt
set channel [open $flow_out/reports/6_final.figures w]
dict for {key value} $figures {
    puts $channel "$key $value"
}
close $channel
