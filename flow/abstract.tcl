# Partition abstract and timing view of one corner
source flow/lib/flow.tcl

# Load one corner only, or the view gets the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
flow_read_kit [list $corner]
flow_read_db 4_detail

# Read the constraints without the port driver, which the top adds itself
set ::timing_view 1
flow_read_sdc
estimate_parasitics -placement

# Write the timing view, without the clock's source latency
file mkdir $flow_out/views
set_clock_latency -source 0 [all_clocks]
set view $flow_out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Zero the clock tree path until the partition has a clock tree. Its arcs are
# timed with an ideal clock, but the model writer still measures the unbuffered
# gated branches (over a nanosecond), which the top would take off every arc.
set channel [open $view]
set text [read $channel]
close $channel
set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
    $text {\10.00000\20.00000\3} text]
if {$count != 2} {
    flow_fail "$view: found $count clock tree paths, expected 2"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "FLOW wrote $view"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $flow_out/views/$design.lef
    puts "FLOW wrote $flow_out/views/$design.lef"
}
