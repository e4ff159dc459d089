# Flat timing of the top with its eight partitions

set start_time [clock seconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# Read the run's settings
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
set top_dir [setting FLAT_TOP_DIR build/signoff/ltm_top]
set lane_dir [setting FLAT_LANE_DIR build/signoff/ltm_lane]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $lane_dir/layout/final.v]
# Sign-off names its parasitics by the kit's corner
set spef_name [dict get {slow SS fast FF typical TT} $corner]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$spef_name.spef]
set lane_spef [setting FLAT_LANE_SPEF $lane_dir/parasitics/$spef_name.spef]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set lanes {u_lane_a0 u_lane_a1 u_lane_a2 u_lane_a3 u_lane_b0 u_lane_b1 u_lane_b2 u_lane_b3}
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out
file delete -force $out/flat.tsv $out/clock_pins.tsv
puts "FLAT $mode mode, $corner corner, results in $out"
sta::set_thread_count [setting FLAT_THREADS 4]

# Read the kit Liberty of the one corner and the SRAMs
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build
}
source flow/lib/kit.tcl
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
# OpenROAD links only against LEF masters, so it reads those first.
if {[info commands read_lef] ne ""} {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs [kit_sram_lefs]] {
        read_lef $lef
    }
}
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [kit_cell_libs $kit_corner L] [kit_cell_libs $kit_corner SL] [kit_sram_libs]] {
    read_liberty $lib
}

# Read and link both netlists
read_verilog $lane_netlist
read_verilog $top_netlist
if {[info commands read_lef] ne ""} {
    link_design -hier ltm_top
} else {
    link_design ltm_top
}
puts "FLAT linked ltm_top ([elapsed])"

# Check that every instance has a cell
# Tap, fill and decap cells have no Liberty and carry no signal, so they
# stay as black boxes. Anything else unlinked is an error.
set physical_only 0
set unlinked {}
set instances [sta::network_leaf_instances]
foreach instance $instances {
    if {[$instance liberty_cell] eq "NULL"} {
        set master [get_name [$instance cell]]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr physical_only
        } else {
            lappend unlinked "[get_full_name $instance] ($master)"
        }
    }
}
puts "FLAT [llength $instances] leaf instances, $physical_only physical-only, [llength $unlinked] unlinked"
if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
}

# Count the drivers without parasitics
proc unannotated_drivers {} {
    with_output_to_variable report { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fail "unexpected parasitic annotation report: $report"
    }
    return $count
}

# Read the top's parasitics, then each partition's under its instance
set annotated [dict create]
set before [unannotated_drivers]
read_spef $top_spef
set after [unannotated_drivers]
dict set annotated top [expr {$before - $after}]
if {$after >= $before} {
    fail "$top_spef annotates no net"
}
foreach lane $lanes {
    set before $after
    read_spef -path $lane $lane_spef
    set after [unannotated_drivers]
    dict set annotated $lane [expr {$before - $after}]
    if {$after >= $before} {
        fail "$lane_spef annotates no net of $lane"
    }
}
puts "FLAT parasitics read, $after drivers left unannotated ([elapsed])"
with_output_to_variable unannotated_report { report_parasitic_annotation -report_unannotated }
set report_file [open $out/unannotated.rpt w]
puts $report_file $unannotated_report
close $report_file

# Fail on an unannotated cell output
# Only outputs and top ports that drive nothing may stay without parasitics. OpenROAD's
# hierarchical network leaves the nets across the partition edges
# unannotated, which this catches.
# The tree builder's dummy loads drive no net, so they have nothing to annotate.
set unannotated_cells {}
foreach line [split $unannotated_report \n] {
    set name [string trim $line]
    if {![string match */* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend unannotated_cells $name
}
if {[llength $unannotated_cells]} {
    fail "[llength $unannotated_cells] cell outputs without parasitics, first [lindex $unannotated_cells 0],\
        see $out/unannotated.rpt"
}

# Read the top's constraints in the sign-off mode
# Port budgets count from the mean clock arrival of the built tree, as
# sign-off counts them, unless the run asks for the clock at the pin.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {[setting FLAT_PORT_REFERENCE mean] eq "mean"}]
read_sdc constraints/ltm_top.sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs as their partition does
# They have a typical view only, and the top's constraints hold no SRAM.
foreach sram $kit_sram_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
puts "FLAT constraints read ([elapsed])"

# Report slack and the worst paths
set setup_ns [expr {[sta::worst_slack -max] / 1000.0}]
set hold_ns [expr {[sta::worst_slack -min] / 1000.0}]
set tns_ns [expr {[sta::total_negative_slack -max] / 1000.0}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $out/hold.rpt
report_checks -path_delay min_max -group_path_count 1000 -format end > $out/endpoints.rpt
report_clock_latency > $out/clock_latency.rpt
puts "FLAT worst setup slack [format %.3f $setup_ns] ns, TNS [format %.3f $tns_ns] ns,\
    worst hold slack [format %.3f $hold_ns] ns ([elapsed])"

# Report the PHY ports' own slack
# With FLAT_PORT_REFERENCE=pin these are timed against the clock at the top's
# pin, as the specification's PHY timing reference requires.
set phy_inputs [get_ports {phy_*_data[*] phy_*_valid}]
set phy_slack [dict create]
foreach {name options} [list \
    phy_input_setup_ns [list -from $phy_inputs -path_delay max] \
    phy_input_hold_ns [list -from $phy_inputs -path_delay min] \
    phy_slip_setup_ns [list -to [get_ports phy_*_slip] -path_delay max] \
    phy_slip_hold_ns [list -to [get_ports phy_*_slip] -path_delay min]] {
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        fail "no timed path for $name"
    }
    dict set phy_slack $name [format %.4f [expr {[get_property [lindex $paths 0] slack] / 1000.0}]]
}
report_checks -from $phy_inputs -path_delay min_max -format full_clock_expanded > $out/phy.rpt
report_checks -to [get_ports phy_*_slip] -path_delay min_max -format full_clock_expanded >> $out/phy.rpt
puts "FLAT PHY ports: [join [lmap {name value} $phy_slack { string cat "$name $value" }] {, }]"

# Find the PHY input and slip flops, which the early branch clocks
set phy_flops {}
foreach pin [get_fanout -from [get_ports {phy_*_data[*] phy_*_valid}] -endpoints_only -flat] {
    lappend phy_flops [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports phy_*_slip] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        lappend phy_flops [get_full_name [get_cells -of_objects $pin]]
    }
}
set phy_flops [lsort -unique $phy_flops]
puts "FLAT [llength $phy_flops] PHY input and slip flops ([elapsed])"

# Write every clock pin with its arrival and slew, in ps
# A sink is a register's or an SRAM's clock pin, every other pin belongs to
# the tree (buffers, gates, muxes, the divider's output).
set clock_file [open $out/clock_pins.tsv.partial w]
puts $clock_file [join {pin level master kind clocks arrival_late_ps arrival_early_ps slew_ps phy} \t]
set sinks 0
set tree_pins 0
foreach instance $instances {
    set master [get_name [$instance cell]]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        set level top
        if {[regexp {^(u_lane_[ab][0-3])/} $name -> lane]} {
            set level $lane
        }
        set clocks [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
        if {[string match fakeram* $master] && [get_property $pin direction] eq "input"} {
            set kind sram
            incr sinks
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
            incr sinks
        } else {
            set kind tree
            incr tree_pins
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max]
        set phy [expr {[get_full_name $instance] in $phy_flops}]
        puts $clock_file [join [list $name $level $master $kind [join $clocks ,] \
            [format %.1f $late] [format %.1f $early] [format %.1f $slew] $phy] \t]
    }
    $pins finish
}
close $clock_file
file rename -force $out/clock_pins.tsv.partial $out/clock_pins.tsv
puts "FLAT $sinks clock sinks and $tree_pins tree pins written to $out/clock_pins.tsv ([elapsed])"

# Write the figures
set figures [dict create \
    mode $mode corner $corner \
    setup_slack_ns [format %.4f $setup_ns] hold_slack_ns [format %.4f $hold_ns] tns_ns [format %.4f $tns_ns] \
    leaf_instances [llength $instances] physical_only_instances $physical_only unlinked_instances 0 \
    unannotated_port_drivers $after clock_sinks $sinks phy_flops [llength $phy_flops] \
    port_reference [setting FLAT_PORT_REFERENCE mean]]
set figures [dict merge $figures $phy_slack]
dict for {level count} $annotated {
    dict set figures annotated_drivers_$level $count
}
dict set figures seconds [expr {[clock seconds] - $start_time}]
set figure_file [open $out/flat.tsv w]
dict for {name value} $figures {
    puts $figure_file "$name\t$value"
}
close $figure_file

puts "FLAT $mode $corner setup [format %.3f $setup_ns] hold [format %.3f $hold_ns]"
if {$setup_ns < 0 || $hold_ns < 0} {
    fail "negative slack in $mode mode at the $corner corner, see $out/setup.rpt and $out/hold.rpt"
}
exit 0
