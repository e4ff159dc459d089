# Global routing overflow check on a choked partition

# Route the placed partition with nearly every track taken away, so that
# global routing must end with an overflow, and expect the top's overflow
# check to stop it
source flow/lib/flow.tcl
flow_read_kit
flow_read_db 3_scan
file mkdir $flow_out/checks
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers 0.95
source flow/ltm_top/groute_overflow.tcl
set top_groute_iterations 2

puts "check-groute-bad: global routing of the choked partition"
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $flow_out/checks/groute_bad.rpt} message]} {
    puts "check-groute-bad: stopped: $message"
} else {
    puts "check-groute-bad: the overflow check passed a choked routing"
}
