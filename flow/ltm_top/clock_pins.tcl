# Clock pin check of the top

# Every register, latch and clock gate must hang on a driven clock net. The
# tree builder's clones of five clock gates (175 registers) had none after
# the tree in one build (top-route-21).
proc top_check_clock_pins {stage} {
    set unclocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(ICG|SDF|DFF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
            lappend unclocked [$inst getName]
        }
    }
    if {[llength $unclocked]} {
        flow_fail "[llength $unclocked] clock pins have no driven clock net after $stage, first [lindex $unclocked 0]"
    }
    puts "FLOW every clock pin has a driven clock net after $stage"
}
