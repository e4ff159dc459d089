# Timing report of a placed level
source flow/lib/flow.tcl

set stage $::env(FLOW_STAGE)
flow_read_kit
flow_read_db $stage
flow_read_sdc
estimate_parasitics -placement
set figures [flow_timing_summary $stage]

# Count cells and area, taps and macros aside
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set area [flow_cell_area]
dict set figures cells $cells
dict set figures area_um2 [format %.1f $area]
puts "FLOW $stage: $cells cells, [format %.1f $area] um2"

# List the worst setup paths with their logic depth
set report $flow_out/reports/$stage.timing.rpt
set channel [open $report w]
puts $channel "[format %-8s slack_ps] [format %-6s depth] startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -scene slow] {
    # A port's name holds no hierarchy divider, a cell pin's does
    set cells_on_path {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[string match */* [get_full_name $pin]]} {
            lappend cells_on_path [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set ends {}
    foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[string match */* [get_full_name $end]]} {
            lappend ends [get_full_name [get_cells -of_objects $end]]
        }
    }
    set depth 0
    foreach cell [lsort -unique $cells_on_path] {
        if {$cell ni $ends} {
            incr depth
        }
    }
    puts $channel "[format %-8.1f [get_property $path_end slack]] [format %-6d $depth]\
        [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
}
close $channel
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scene slow >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -scene slow >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -scene fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "FLOW wrote $report"

# Keep the figures for the run table
set channel [open $flow_out/reports/$stage.figures w]
dict for {key value} $figures {
    puts $channel "$key $value"
}
close $channel
