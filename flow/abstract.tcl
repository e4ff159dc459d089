# Abstract, timing view and constraints of one level
source flow/lib/flow.tcl

# Load one corner only, or the view gets the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set views [file join $flow_out $::env(FLOW_VIEW_DIR)]
set handoff [expr {[info exists ::env(FLOW_VIEW_HANDOFF)] && $::env(FLOW_VIEW_HANDOFF)}]
set sdc [expr {[info exists ::env(FLOW_VIEW_SDC)] ? $::env(FLOW_VIEW_SDC) : ""}]
flow_read_kit [list $corner]
flow_read_db $stage
file mkdir $views

# The top's setup drops hold at the AXI clocks for its multi-corner repair.
# A view and the hand-off constraints keep it.
set ::top_repair_axi_hold 1

# Extract the hand-off parasitics of this corner
# ASAP7 has a single set of extraction rules, so the files of all three
# corners hold the same values. A mode's session reads the corner's file.
if {$handoff} {
    set spef $views/${design}_$corner.spef
    if {![info exists ::env(FLOW_VIEW_MODE)]} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $spef
        puts "FLOW wrote $spef"
    }
} elseif {$stage eq "6_final"} {
    set spef $flow_out/6_final.spef
} else {
    set spef ""
}

# Write the constraints of one mode as the timer reads them, then stop
# The mean clock arrival that the port budgets count from needs the
# parasitics before the SDC.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
    set mode $::env(FLOW_VIEW_MODE)
    read_spef $spef
    set ::clock_tree_built 1
    flow_read_sdc $mode $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "FLOW wrote $views/${design}_$mode.sdc"
    exit
}

# Read the constraints without the port driver, which the level above adds
# The partition's SDC leaves the driver out of a timing view. The top's SDC
# sets it in every case, so the command is set aside while it is read.
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
flow_read_sdc func $sdc
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write the timing view, without the clock's source latency
set_clock_latency -source 0 [all_clocks]
set view $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
puts "FLOW wrote $view"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "FLOW wrote $views/$design.lef"
}

# The top's view keeps the scalar checks of write_timing_model. Its inputs
# count from three clocks, several of them from a register's reference pin,
# and OpenSTA cannot unset such a delay (it crashes later; the constraints'
# helper stops on the attempt), so the tables below are written for the
# partition only, whose inputs all count from core_clk.
if {$design ne "ltm_lane"} {
    puts "FLOW $view keeps the scalar setup and hold checks of write_timing_model"
    exit
}

# Time the inputs again for setup and hold tables
# write_timing_model sets the derates aside and times each input at an
# ideal edge, so its scalar checks carry no OCV and ignore the slower edge
# that a driver at the top delivers. The inputs are timed here again with
# the derates, from an input delay of zero, at each pair of clock and data
# edges of the tables.
set clock_slews {10 40 80}
set data_slews {5 25 50 100 200 500}
set period [get_property [get_clocks core_clk] period]
set data_inputs [all_inputs -no_clocks]
unset_input_delay $data_inputs
set_input_delay 0 -clock core_clk $data_inputs
set_clock_uncertainty 0 [all_clocks]
set margins [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports core_clk]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
            foreach edge {rise fall} {
                foreach {check delay} {setup max hold min} {
                    set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
                    if {[llength $paths]} {
                        set slack [get_property [lindex $paths 0] slack]
                        set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
                        dict lappend margins "[get_full_name $port] $check $edge" [format %.3f $margin]
                    }
                }
            }
        }
    }
    puts "FLOW timed the inputs at a clock edge of $clock_slew ps"
}

# Replace the scalar checks of the view by the tables
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set rewritten {}
set table ""
set count 0
set rows [llength $clock_slews]
set columns [llength $data_slews]
foreach line $lines {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
        lappend rewritten "  lu_table_template(check_edges) \{" \
            "    variable_1 : related_pin_transition;" \
            "    variable_2 : constrained_pin_transition;" \
            "    index_1(\"[join $clock_slews ", "]\");" \
            "    index_2(\"[join $data_slews ", "]\");" \
            "  \}"
    }
    regexp {^\s*pin\("(.+)"\) \{} $line -> pin
    regexp {timing_type : (setup|hold)_rising;} $line -> check
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
        set table "$pin $check $edge"
        if {![dict exists $margins $table] || [llength [dict get $margins $table]] != $rows * $columns} {
            flow_fail "no derated $check of $pin for a $edge edge at every pair of edges"
        }
        lappend rewritten "${indent}${edge}_constraint(check_edges) \{"
        continue
    }
    if {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        set values [dict get $margins $table]
        set text {}
        for {set row 0} {$row < $rows} {incr row} {
            lappend text "\"[join [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] ", "]\""
        }
        lappend rewritten "${indent}values([join $text ", "]);"
        set table ""
        incr count
        continue
    }
    lappend rewritten $line
}
set file [open $view w]
puts $file [join $rewritten \n]
close $file
puts "FLOW wrote $count setup and hold tables into $view"

# Write the early view of this corner
# write_timing_model gives each output one clock-to-output arc, from the late
# path, and the level above applies its early derate to that. The early path
# is faster still, because the kit's pins take the low end of their
# capacitance range in min analysis: rec_data[0] left the partition 20 ps
# sooner at SS than its arc said, which made the top's hold at the spine
# flops look up to 15 ps better than flat timing (the Liberty check of
# signoff-run-4). A copy of the view with each clock-to-output table lowered
# by the late minus the early arrival, both without derates and from an
# ideal edge, serves as the minimum view.
unset_timing_derate
set_input_transition 0 [get_ports core_clk]
unset_output_delay [all_outputs]
set_output_delay 0 -clock core_clk [all_outputs]
set spreads [dict create]
foreach port [all_outputs] {
    set arrivals {}
    foreach delay {max min} {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -path_delay $delay -${edge}_to $port] 0]
            if {$path ne ""} {
                lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
            }
        }
    }
    if {[llength $arrivals] == 4} {
        lassign $arrivals late_rise late_fall early_rise early_fall
        dict set spreads [get_full_name $port] [dict create cell_rise [expr {$late_rise - $early_rise}] \
            cell_fall [expr {$late_fall - $early_fall}]]
    }
}
set early_view $views/${design}_${corner}_early.lib
set early_lines {}
set pin ""
set arc ""
set table ""
set lowered 0
foreach line $rewritten {
    if {[regexp {^library \((\S+)\) \{} $line -> name]} {
        set line "library (${name}_early) \{"
    }
    if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
        set arc ""
    }
    regexp {timing_type : (\w+);} $line -> arc
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        if {$arc eq "rising_edge" && [string match cell_* $table] && ![dict exists $spreads $pin]} {
            flow_fail "no early and late arrival at $pin for its clock-to-output arc"
        }
    }
    if {$arc eq "rising_edge" && [string match cell_* $table] && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
        set spread [dict get $spreads $pin $table]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $spread}] }]
        set line "${indent}values(\"[join $values ,]\");"
        set table ""
        incr lowered
    }
    lappend early_lines $line
}
set file [open $early_view w]
puts $file [join $early_lines \n]
close $file
puts "FLOW wrote $early_view, $lowered clock-to-output tables lowered by up to\
    [format %.1f [tcl::mathfunc::max {*}[lmap {port spread} $spreads { tcl::mathfunc::max {*}[dict values $spread] }]]] ps"
