# Top threshold-voltage swap on the routed layout
#
# Sign-off times the top with the partitions' timing views, and counts the
# top's core_clk port budgets from the registers' mean clock arrival, which
# the constraints pick from the registers that the session sees. Flat timing
# sees the partitions' own registers too and picks a later reference: on
# top-route-14 the rec_ready input to u_stream/stream_count met setup by
# 2.9 ps in sign-off (top-signoff-15) and missed it by 4.3 ps flat, with the
# same data path (flat-reports-8). This stage speeds the top's paths that
# sign-off meets with less than a margin by swapping their LVT and RVT logic
# cells for the SLVT cell of the same function and drive. The flavours share
# their footprint and pins, so the routed wires stay and no net is routed
# again; the final stage's SLVT fillers serve the swapped cells.
#
# Two sessions, one corner each, as sign-off times them:
#   FLOW_VT_PHASE=select (slow corner): the cells on the worst path to each
#   endpoint under the setup margin, written to reports/6_7_vt_swap.cells;
#   FLOW_VT_PHASE=apply (fast corner): swaps the listed cells whose pins keep
#   the hold margin at the fast corner, checks that the worst hold slack did
#   not fall below zero or below its value before, and writes 6_7_vt_swap.
# Registers, latches, clock gates and clock-network cells are never swapped.
source flow/lib/flow.tcl

set phase $::env(FLOW_VT_PHASE)
set corner [expr {$phase eq "select" ? "slow" : "fast"}]
set vt_input $::env(FLOW_VT_INPUT)
set vt_output 6_7_vt_swap
set list_file $flow_out/reports/$vt_output.cells
file mkdir $flow_out/reports

# Setup margin in ps under which a path's cells are swapped: the 7.2 ps
# between sign-off and flat timing on top-route-14, with room for the drift
# of the reference between runs
set vt_setup_margin 15.0
# Hold slack in ps at the fast corner that a cell's pins must keep to be
# swapped; an SLVT cell is a few ps faster at the fast corner
set vt_hold_margin 10.0

flow_read_kit [list $corner]
flow_read_db $vt_input

# Parasitics from a child session, since extraction drops the router's patch
# wires from the database that the session holds (flow/extract.tcl)
set spef $flow_out/$vt_output.$phase.spef
if {[catch {exec env FLOW_EXTRACT_DB=$flow_out/$vt_input.odb FLOW_EXTRACT_SPEF=$spef FLOW_CORNER=$corner \
        openroad -no_init -exit flow/extract.tcl > $spef.log 2>@1} message]} {
    flow_fail "extraction of $vt_input failed: $message (see $spef.log)"
}
if {![file exists $spef]} {
    flow_fail "extraction of $vt_input wrote no SPEF (see $spef.log)"
}
read_spef $spef
set ::clock_tree_built 1
flow_read_sdc func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# The SLVT master of a logic cell, or "" where there is none or the cell is
# not to be swapped
proc vt_fast_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} { return "" }
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|TAPCELL|FILLER|DECAP|TIE)} $base]} { return "" }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    return [expr {$master eq "NULL" ? "" : $master}]
}

proc vt_pin_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF"} { return 1e30 }
    return $slack
}

if {$phase eq "select"} {
    set paths [find_timing_paths -path_delay max -slack_max $vt_setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    set cells [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [vt_fast_master $inst] eq ""} continue
            # Cells that carry a clock stay as the tree built them
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            dict set cells $name 1
        }
    }
    set out [open $list_file w]
    foreach name [dict keys $cells] { puts $out $name }
    close $out
    puts "FLOW VT select: [llength $paths] endpoints under $vt_setup_margin ps of setup slack at the slow corner,\
        [dict size $cells] LVT or RVT logic cells on their worst paths"
    exit
}

# apply
if {![file exists $list_file]} {
    flow_fail "no cell list $list_file from the select session"
}
set names [split [string trim [read [set f [open $list_file]]]] \n]
close $f
set hold_before [sta::worst_slack -min]
set swapped {}
set kept 0
foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "listed cell $name is not in $vt_input" }
    set master [vt_fast_master $inst]
    if {$master eq ""} continue
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set worst [expr {min($worst, [vt_pin_slack $pin slack_min])}]
    }
    if {$worst < $vt_hold_margin} {
        incr kept
        continue
    }
    $inst swapMaster $master
    lappend swapped $name
}
set hold_after [sta::worst_slack -min]
puts "FLOW VT apply: [llength $swapped] cells swapped to SLVT, $kept kept for hold under $vt_hold_margin ps at the fast corner;\
    worst hold slack [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after"
if {$hold_after < 0 || $hold_after < $hold_before - 0.05} {
    flow_fail "the swap lowered the worst hold slack at the fast corner"
}
set out [open $flow_out/reports/$vt_output.swapped w]
foreach name $swapped { puts $out $name }
close $out
flow_write_db $vt_output
