# An unclocked clock gate for the top's clock pin check
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 5_1_tree
source flow/ltm_top/clock_pins.tcl

# Take the first clock gate off its clock net
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        puts "check-clock-pins-bad: [$inst getName] taken off its clock"
        [$inst findITerm CLK] disconnect
        break
    }
}
top_check_clock_pins "the planted fault"
puts "check-clock-pins-bad: the planted fault passed"
