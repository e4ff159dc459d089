# Detailed routing stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 6_1_groute
if {![grt::have_routes]} {
    flow_fail "the database holds no global routes"
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -output_drc $flow_out/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Stop on unrouted nets; the router's own violations are judged at sign-off
# and listed in the report above.
if {![design_is_routed]} {
    flow_fail "some nets are not routed"
}
flow_write_db 6_2_route
