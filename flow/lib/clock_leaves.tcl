# Clock leaves: slew repair shared by both levels
#
# Sign-off limits the slew at every register's and SRAM's clock pin to 60 ps
# at TT on the routed layout. The tree builder sizes its leaves on estimated
# wires, and the routed leaves came out up to 1.33 times slower than the
# estimate at the slow corner: a leaf estimated at 60.3 ps at SS read 60.9 ps
# at TT once routed (top-signoff-11), and one of the partition's, which also
# carries an SRAM's clock pin, 70.8 ps against 60.5 ps (lane-signoff-10).
# Each level's setup sets clock_slew_limit, the slow-corner estimate that a
# leaf may reach, and clock_leaf_span, the spread of pins that one leaf
# driver may carry. The caller has propagated the clocks and estimated the
# parasitics.

# Loads of a clock net that a leaf may carry: registers, latches, clock
# gates and SRAMs. Dummy loads of the tree builder, which drive nothing, are
# left out.
proc flow_clock_leaf_loads {net} {
    set driver [$net getFirstOutput]
    set loads {}
    foreach load [$net getITerms] {
        if {$load eq $driver || [$load isOutputSignal]} continue
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [[$load getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        }
        if {![regexp {^(SDF|DFF|DLL|DHL|ASYNC|fakeram)} $master]} {
            return ""
        }
        lappend loads $load
    }
    return $loads
}

# Worst slew at the slow corner over the input pins of a net
proc flow_clock_net_slew {net} {
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Upsize the drivers of clock nets whose slew is over the limit, in up to
# three rounds. Returns the nets that stay over the limit with the largest
# driver of their kind.
proc flow_clock_upsize {limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bigger {
        ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L
        ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
        BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    }
    set stuck {}
    for {set round 1} {$round <= 3} {incr round} {
        set upsized 0
        set stuck {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set worst [flow_clock_net_slew $net]
            if {$worst <= $limit} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $bigger $master]} {
                puts "FLOW clock net [$net getName]: slew [format %.1f $worst] ps, no larger driver than $master"
                lappend stuck $net
                continue
            }
            $inst swapMaster [$db findMaster [dict get $bigger $master]]
            incr upsized
        }
        estimate_parasitics -placement
        puts "FLOW clock slew round $round: $upsized drivers upsized at a limit of $limit ps"
        if {!$upsized} break
    }
    return $stuck
}

# Split a leaf net between its driver and a copy of the driver, placed at
# the centre of the pins on the far side of the pins' long axis. The copy's
# input is the driver's input net. Only a buffer-driven net whose every load
# is a register, a latch or an SRAM is split, never the trunk, the H-tree or
# a branch, and only where its pins spread wider than the span (a span of
# zero splits any such net of four pins or more).
proc flow_clock_split_leaf {net span} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set driver_master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$driver_master getName]]} { return 0 }
    set pins [flow_clock_leaf_loads $net]
    if {[llength $pins] < 4} { return 0 }
    set loads {}
    foreach load $pins {
        set box [[$load getInst] getBBox]
        if {[string match fakeram* [[[$load getInst] getMaster] getName]]} {
            # An SRAM counts at its clock pin, not its centre
            lassign [$load getAvgXY] found x y
            lappend loads [list $load [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        } else {
            lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} { return 0 }
    if {![string match BUF* [$driver_master getName]]} {
        puts "FLOW clock leaf [$net getName]: [llength $loads] pins over [format %.1f [expr {max($width, $height)}]] um hang on the gate [$inst getName] and are not split"
        return 0
    }
    # Order the pins along the long axis, starting at the driver's side
    set axis [expr {$width >= $height ? 1 : 2}]
    set box [$inst getBBox]
    set own [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set ordered [lsort -real -index $axis $loads]
    if {abs($own - [lindex $ordered end $axis]) < abs($own - [lindex $ordered 0 $axis])} {
        set ordered [lreverse $ordered]
    }
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    # Escaped characters of synthesized names stay out of the new names
    set name [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
    if {[$block findNet ${name}_split] ne "NULL"} { return 0 }
    set copy_net [odb::dbNet_create $block ${name}_split]
    $copy_net setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    set copy [odb::dbInst_create $block $driver_master ${name}_split_driver]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $driver} {
            [$copy findITerm $pin] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    puts "FLOW clock leaf [$net getName]: [llength $loads] pins over [format %.1f [expr {max($width, $height)}]] um, [llength $far] moved to a copy of [$driver_master getName] at ([format %.1f $x], [format %.1f $y])"
    return 1
}

# Repair the leaves: split those wider than the span, upsize the drivers of
# those over the slew limit, and split the ones that the largest driver
# still leaves over it, then upsize again.
proc flow_clock_leaf_repair {limit span} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set split 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            incr split [flow_clock_split_leaf $net $span]
        }
        puts "FLOW clock leaf round $round: $split nets split at a span of $span um"
        if {!$split} break
    }
    estimate_parasitics -placement
    set stuck [flow_clock_upsize $limit]
    set split 0
    foreach net $stuck {
        incr split [flow_clock_split_leaf $net 0]
    }
    puts "FLOW clock slew: $split leaves split that the largest driver left over $limit ps"
    if {$split} {
        estimate_parasitics -placement
        flow_clock_upsize $limit
    }
    set over 0
    set worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [flow_clock_leaf_loads $net] eq ""} continue
        set slew [flow_clock_net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr over
            puts "FLOW clock leaf [$net getName] stays at [format %.1f $slew] ps"
        }
    }
    puts "FLOW clock leaves: worst estimated slew [format %.1f $worst] ps at the slow corner, $over over $limit ps"
}
