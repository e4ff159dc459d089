# Flow library for openroad stages

source flow/lib/kit.tcl

set flow_level $::env(FLOW_LEVEL)
set flow_out $::env(FLOW_BUILD)/$flow_level
file mkdir $flow_out/reports
source flow/$flow_level/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# Stop the stage on a finding of the flow's own checks
proc flow_fail {message} {
    error "FLOW ERROR: $message"
}

# Stop on a non-default rule whose width on M4 to M7 is an even multiple of
# the layer's minimum, which the deck's W.3 rules forbid
proc flow_check_ndr_widths {name} {
    set tech [ord::get_db_tech]
    set rule [[ord::get_db_block] findNonDefaultRule $name]
    foreach layer_name {M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        set width [[$rule getLayerRule $layer] getWidth]
        if {$width % (2 * [$layer getWidth]) == 0} {
            flow_fail "$name is $width nm wide on $layer_name, an even multiple of [$layer getWidth] nm"
        }
    }
}

# Read the technology, the cells and the SRAMs at the given corners, and the
# partition's views where the level holds partitions.
proc flow_read_kit {{corners {slow fast}}} {
    global kit_tech_lef kit_cell_lefs flow_views
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs [kit_sram_lefs]] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS fast FF typical TT} $corner]
        foreach lib [concat [kit_cell_libs $kit_corner L] [kit_cell_libs $kit_corner SL] [kit_sram_libs]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach view $flow_views {
        read_lef [dict get $view lef]
        foreach corner $corners {
            read_liberty -corner $corner [dict get $view $corner]
        }
    }
}

# Area of the standard cells in um2, macros and taps aside
proc flow_cell_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

proc flow_read_netlist {} {
    global flow_out design
    read_verilog $flow_out/1_synth.v
    link_design $design
    set_dont_use $::kit_dont_use
}

proc flow_read_db {stage} {
    global flow_out
    read_db $flow_out/$stage.odb
    set_dont_use $::kit_dont_use
}

proc flow_write_db {stage} {
    global flow_out
    write_db $flow_out/$stage.odb
    puts "FLOW wrote $flow_out/$stage.odb"
}

# Read the level's constraints in functional mode. A warning of the timer
# while reading means that a name matched nothing, which is an error here.
proc flow_read_sdc {{mode func} {sdc ""}} {
    global design
    if {$sdc eq ""} {
        set sdc constraints/$design.sdc
    }
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        flow_fail "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        flow_fail "$sdc: a name matches nothing: [join $warnings "; "]"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Fail on unconstrained endpoints and every other check_setup finding, apart
# from the names that the level's setup waives with a reason.
proc flow_check_setup {} {
    global check_setup_waived
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    set findings {}
    foreach line [split $log \n] {
        if {[string match "Warning:*" $line]} {
            set heading $line
        } elseif {[string trim $line] ni $check_setup_waived} {
            lappend findings "$heading [string trim $line]"
        }
    }
    if {[llength $findings]} {
        flow_fail "check_setup is not clean: [lindex $findings 0]"
    }
    puts "FLOW check_setup clean, [llength $check_setup_waived] names waived"
}

# Fail on a macro that is not fixed, lies outside the core, is off the
# manufacturing grid or overlaps another macro.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            flow_fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                flow_fail "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "FLOW [llength $boxes] macros placed legally"
}

# Fail on a supply pin of any instance that is on no net, and on a grid that
# does not reach every instance. Before detailed placement only the fixed
# instances can be judged.
proc flow_check_supply {{placed fixed}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                if {[$iterm getNet] eq "NULL"} {
                    puts "FLOW unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                    incr open
                }
            }
        }
    }
    if {$open} {
        flow_fail "$open supply pins are unconnected"
    }
    set options [expr {$placed eq "fixed" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            flow_fail "power grid $net: $message"
        }
    }
    puts "FLOW every supply pin is connected"
}

# Print setup and hold slack (ns) at the slow corner and hold at the fast
# corner, and return them.
proc flow_timing_summary {stage} {
    set setup [expr {[sta::worst_slack -scene slow -max] / 1000.0}]
    set figures [dict create \
        setup_ns $setup \
        wns_ns [expr {min(0, $setup)}] \
        tns_ns [expr {[sta::total_negative_slack -scene slow -max] / 1000.0}] \
        hold_ns [expr {[sta::worst_slack -scene slow -min] / 1000.0}] \
        fast_hold_ns [expr {[sta::worst_slack -scene fast -min] / 1000.0}]]
    puts "FLOW $stage slow corner: worst setup slack [format %.3f $setup] ns,\
        TNS [format %.3f [dict get $figures tns_ns]] ns, worst hold slack [format %.3f [dict get $figures hold_ns]] ns;\
        fast corner hold [format %.3f [dict get $figures fast_hold_ns]] ns"
    return $figures
}

# Place pins in the given order along one edge of the die, evenly from x0 (or
# y0) to x1, on the tracks of layer.
proc flow_place_pins {names edge from to layer} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set fixed [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    } else {
        set tracks [$grid getGridY]
        set fixed [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    }
    set from [expr {round($from * $dbu)}]
    set to [expr {round($to * $dbu)}]
    set usable {}
    foreach track $tracks {
        if {$track >= $from && $track <= $to} {
            lappend usable $track
        }
    }
    set count [llength $names]
    if {$count > [llength $usable]} {
        flow_fail "$count pins do not fit on $edge edge from [expr {$from / double($dbu)}] to [expr {$to / double($dbu)}]"
    }
    set step [expr {double([llength $usable] - 1) / max(1, $count - 1)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length [expr {max(4 * $width, 0.2)}]
    set index 0
    foreach name $names {
        set track [lindex $usable [expr {$count == 1 ? [llength $usable] / 2 : round($index * $step)}]]
        set along [expr {$track / double($dbu)}]
        set across [expr {$fixed / double($dbu)}]
        if {$edge in {north south}} {
            place_pin -pin_name $name -layer $layer -location [list $along $across] \
                -pin_size [list $width $length] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $across $along] \
                -pin_size [list $length $width] -force_to_die_boundary
        }
        incr index
    }
}

# Port names of the patterns, buses in bit order.
proc flow_port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} {
            flow_fail "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}
