# Global routing stage of the top: the common stage, whose hold repair at
# the routed wires gives the PHY data inputs their own margin as the top's
# other hold repairs do. Without this the stage padded them to the full
# margin again (570 hold buffers ending at u_lane_b1/phy_data[1] in the
# first try of top-route-7, 816 in top-route-6).
source flow/ltm_top/hold_repair.tcl
if {[info commands top_repair_timing_kit] eq ""} {
    rename repair_timing top_repair_timing_kit
    proc repair_timing {args} {
        if {"-hold" ni $args || [info exists ::top_in_hold_repair]} {
            return [top_repair_timing_kit {*}$args]
        }
        set margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
        set buffers [lindex $args [expr {[lsearch -exact $args -max_buffer_percent] + 1}]]
        if {[lsearch -exact $args -hold_margin] < 0 || [lsearch -exact $args -max_buffer_percent] < 0 || [llength $args] != 5} {
            error "top hold repair: unexpected arguments $args"
        }
        set ::top_in_hold_repair 1
        top_repair_hold $margin $buffers
        unset ::top_in_hold_repair
    }
}

# Clock nets that drive no register, the trunk among them, on M6 and M7.
# With the level's range of M4 to M7 the global router laid the trunk on
# M4 and M5 (clock_centre 250 um on M4 in top-route-7), and the slips
# missed by 65.8 ps; on M6 and M7 the trunk's guides left M4, and the
# slips read -23 to -31 ps at global routing against -83 to -91 ps (trial
# trunk-layers-1). Leaf clock nets keep the signal layers.
set top_trunk_layers M6-M7
if {[info commands top_set_routing_layers_kit] eq ""} {
    rename set_routing_layers top_set_routing_layers_kit
    proc set_routing_layers {args} {
        set i [lsearch -exact $args -clock]
        if {$i >= 0} {
            lset args [expr {$i + 1}] $::top_trunk_layers
        }
        puts "FLOW global routing layers $args"
        top_set_routing_layers_kit {*}$args
    }
}
source flow/ltm_top/groute_overflow.tcl
source flow/global_route.tcl
