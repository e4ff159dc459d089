# Detailed placement stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 3_scan
flow_read_sdc

# Legalize the global placement
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
estimate_parasitics -placement
flow_timing_summary legalized

# Repair setup, which the slow corner sets, and legalize again
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}

# Join the new cells to the supply and check the result
global_connect
estimate_parasitics -placement
flow_check_macros
flow_check_supply placed
flow_timing_summary 4_detail
flow_write_db 4_detail
