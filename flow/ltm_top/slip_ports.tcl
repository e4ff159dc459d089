# Top slip port buffers
#
# The slips leave the top through the gate that holds them low under
# scan_en and a port buffer that the flow put on every output. On the
# routed top-route-17 the slips of a0 and a1 missed the pin window at SS by
# 1.5 and 0.9 ps, with 18.7 ps in the BUFx6f port buffer; the AND2x4 that
# drives it can drive the port's 5 fF itself, and without the buffer a
# scratch session read +13.6 ps (top-slip-probe-1). This stage removes the
# buffer between each slip's gate and its port and routes the merged nets
# again, leaving every other wire as it stands.
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 6_7_vt_swap
set block [ord::get_db_block]

# Find the port buffer of each slip
set buffers {}
foreach port [$block getBTerms] {
    if {![regexp {^phy_[ab][0-3]_slip$} [$port getName]]} continue
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        flow_fail "[$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        flow_fail "[$port getName] is driven by [[$inst getMaster] getName], not a buffer"
    }
    lappend buffers [$inst getName]
}
if {[llength $buffers] != 8} {
    flow_fail "found [llength $buffers] slip port buffers, not 8"
}

# Remove them inside an incremental global routing
global_route -start_incremental
remove_buffers {*}$buffers

# Route the merged nets again
set rerouted 0
foreach port [$block getBTerms] {
    if {![regexp {^phy_[ab][0-3]_slip$} [$port getName]]} continue
    set net [$port getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match AND2* [[$driver getMaster] getName]]} {
        flow_fail "[$port getName] is driven by [[$driver getMaster] getName] after the removal"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
global_connect
puts "FLOW removed [llength $buffers] slip port buffers, $rerouted nets to route"

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -output_drc $flow_out/reports/6_8_slip_ports.drc.rpt -verbose 1
if {![design_is_routed]} {
    flow_fail "some nets are not routed after the slip port change"
}
flow_write_db 6_8_slip_ports
