# Partition Liberty against flat timing

set fail_prefix LIBERTY
source scripts/sta_common.tcl

# Allowed difference between the view and flat timing, in ps
# Both levels are repaired to a hold margin of 15 ps, which covers what flat
# timing loses against a level timed alone. A view that is further from flat
# timing than that lets the top meet a path that flat timing misses. The
# known faults of a view lie well outside it: the port driver counted into
# every arc (25 ps) and a fast view written with the slow corner loaded.
set tolerance_ps 15.0

# Read the run's settings
set corner [setting LIBERTY_CORNER slow]
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
set view [setting LIBERTY_VIEW build/views/ltm_lane/ltm_lane_$corner.lib]
set early_view [setting LIBERTY_EARLY build/views/ltm_lane/ltm_lane_${corner}_early.lib]
set flat [setting LIBERTY_FLAT build/flat/func_$corner/lane_ports.tsv]
set top_dir [setting FLAT_TOP_DIR build/signoff/ltm_top]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set spef_name [dict get {slow SS fast FF} $corner]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$spef_name.spef]
set sdc [setting FLAT_SDC constraints/ltm_top.sdc]
set out [setting LIBERTY_OUT build/liberty/$corner]
set lanes {u_lane_a0 u_lane_a1 u_lane_a2 u_lane_a3 u_lane_b0 u_lane_b1 u_lane_b2 u_lane_b3}
foreach file [list $view $early_view $flat $top_netlist $top_spef $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out
file delete -force $out/liberty.tsv
puts "LIBERTY $view and $early_view against $flat, results in $out"
sta::set_thread_count [setting FLAT_THREADS 4]

# Read the flat run's figures of the sampled ports
set flat_file [open $flat]
set lines [split [string trimright [read $flat_file] \n] \n]
close $flat_file
if {[lindex $lines 0] ne [join {instance group port quantity outside value_ps} \t]} {
    fail "$flat does not start with the expected header"
}
set flat_values [dict create]
set flat_outside [dict create]
set flat_errors [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unreadable line in $flat: $line"
    }
    lassign $fields instance group port quantity outside value
    if {$quantity eq "error"} {
        dict set flat_errors "$instance $port" $value
    } else {
        dict set flat_values "$instance $port $quantity" $value
        dict set flat_outside "$instance $port" $outside
    }
}
puts "LIBERTY [dict size $flat_values] flat figures read"

# Read the kit at the one corner, then the partition's views
# The view's clock-to-output arcs come from the late paths, so the early view
# times the minimum side.
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build
}
source flow/lib/kit.tcl
suppress_msg 1212
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [kit_cell_libs $kit_corner L] [kit_cell_libs $kit_corner SL]] {
    read_liberty $lib
}
if {[catch {read_liberty -max $view} message]} {
    fail "cannot read $view: $message"
}
if {[catch {read_liberty -min $early_view} message]} {
    fail "cannot read $early_view: $message"
}
if {[get_lib_cells -quiet */ltm_lane] eq ""} {
    fail "$view holds no cell ltm_lane"
}

# Read and link the top, with the partitions as the view's cell
read_verilog $top_netlist
if {[catch {link_design ltm_top} message]} {
    fail "cannot link ltm_top: $message"
}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || [get_property $instance ref_name] ne "ltm_lane"} {
        fail "the top has no ltm_lane instance $lane"
    }
}
read_spef $top_spef
puts "LIBERTY linked and read the top's parasitics ([expr {[clock seconds] - $start_time}] s)"

# Read the top's constraints in functional mode
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max
sta::worst_slack -min
puts "LIBERTY timed ([expr {[clock seconds] - $start_time}] s)"

# Compare every sampled port of every instance
source scripts/port_timing.tcl
set result_file [open $out/liberty.tsv.partial w]
puts $result_file [join {instance group port quantity outside flat_ps view_ps difference_ps result} \t]
set compared 0
set misses {}
set worst [dict create]
foreach lane $lanes {
    dict for {group ports} $port_samples {
        foreach port $ports {
            set key "$lane $port"
            if {[dict exists $flat_errors $key]} {
                lappend misses "$key is unmatched in flat timing: [dict get $flat_errors $key]"
                continue
            }
            if {![dict exists $flat_outside $key]} {
                lappend misses "$key has no flat figures"
                continue
            }
            set outside [dict get $flat_outside $key]
            if {[catch {port_timing $lane $port $outside} timing]} {
                lappend misses "$key is unmatched in the view: $timing"
                continue
            }
            dict for {quantity value} $timing {
                if {$quantity eq "outside"} continue
                if {![dict exists $flat_values "$key $quantity"]} {
                    lappend misses "$key has no flat $quantity"
                    continue
                }
                set flat_value [dict get $flat_values "$key $quantity"]
                set difference [expr {$value - $flat_value}]
                set result [expr {abs($difference) <= $tolerance_ps ? "pass" : "FAIL"}]
                if {$result eq "FAIL"} {
                    lappend misses "$key $quantity: view [format %.1f $value] ps, flat $flat_value ps"
                }
                puts $result_file [join [list $lane $group $port $quantity $outside $flat_value \
                    [format %.2f $value] [format %.2f $difference] $result] \t]
                incr compared
                if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
                    dict set worst $group [list $difference "$key $quantity"]
                }
            }
            foreach name [dict keys $flat_values] {
                if {[string first "$key " $name] == 0 && ![dict exists $timing [lindex $name end]]} {
                    lappend misses "$key has no [lindex $name end] in the view"
                }
            }
        }
    }
}
close $result_file
file rename -force $out/liberty.tsv.partial $out/liberty.tsv

# Report each group and the verdict
dict for {group ports} $port_samples {
    if {[dict exists $worst $group]} {
        lassign [dict get $worst $group] difference where
        puts "LIBERTY $group: largest difference [format %+.1f $difference] ps ($where)"
    } else {
        lappend misses "group $group has no compared port"
        puts "LIBERTY $group: nothing compared"
    }
}
foreach miss $misses {
    puts "LIBERTY miss: $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] of the sampled figures miss at the $corner corner (tolerance $tolerance_ps ps), see $out/liberty.tsv"
}
puts "LIBERTY PASS: $compared figures at the $corner corner within $tolerance_ps ps of flat timing"
exit 0
