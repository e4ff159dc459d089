# Lane clock tree

set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off the tree builder's macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}
puts "FLOW [llength $sram_clocks] SRAM clock pins held back"

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets

# Tell whether a clock net reaches the clock pin through buffers alone
proc lane_ungated {net} {
    set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    while {$net ne $port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Hang each SRAM on the nearest ungated leaf of the register tree. A leaf
# behind a clock gate would stop the SRAM's clock with the gate's enable.
foreach entry $sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match clkbuf* [[$driver getInst] getName]]} continue
        set leaf 1
        foreach load [$net getITerms] {
            if {$load eq $driver} continue
            if {![string match *DF* [[[$load getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
        }
        if {!$leaf || ![lane_ungated $net]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        flow_fail "no leaf of the register tree for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "FLOW [[$pin getInst] getName] clocked from [$best getName]"
}

# Find the PHY input flops behind the port buffers, and the slip flop
proc lane_flops_after {net} {
    set flops {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend flops {*}[lane_flops_after [[[$load getInst] findITerm Y] getNet]]
        } elseif {[string match *DF* [$master getName]]} {
            lappend flops [$load getInst]
        }
    }
    return $flops
}
set phy_flops {}
foreach port [$block getBTerms] {
    if {[regexp {^phy_(data|valid)} [$port getName]]} {
        lappend phy_flops {*}[lane_flops_after [$port getNet]]
    }
}
set driver [[[$block findBTerm phy_slip] getNet] getFirstOutput]
while {[string match {BUF*} [[[$driver getInst] getMaster] getName]] ||
       [string match {INV*} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {![string match *DF* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "phy_slip is not driven from a flop"
}
set slip_flop [$driver getInst]
lappend phy_flops $slip_flop
set phy_flops [lsort -unique $phy_flops]
puts "FLOW [llength $phy_flops] PHY flops"

# Clock the PHY flops from a branch of their own, straight from the port.
# The PHY is clocked in phase with core_clk at the top's pin, so every
# picosecond of arrival here comes off the slip's budget and adds to the
# inputs' hold padding. A root buffer beside the pin drives wide wire across
# the partition to a buffer among the flops.
set sum_x 0
set sum_y 0
foreach flop $phy_flops {
    lassign [$flop getLocation] fx fy
    incr sum_x $fx
    incr sum_y $fy
}
set early_x [expr {$sum_x / [llength $phy_flops]}]
set early_y [expr {$sum_y / [llength $phy_flops]}]
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [$pin_box xMin]
set root_y [expr {[$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - 2000 : [$core yMin] + 2000}]

set root_net [odb::dbNet_create $block clock_phy_root]
$root_net setSigType CLOCK
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_early_root_buffer] clock_phy_root_buffer]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net

set early_net [odb::dbNet_create $block clock_phy_early]
$early_net setSigType CLOCK
set early_buffer [odb::dbInst_create $block [$db findMaster $clock_early_buffer] clock_phy_early_buffer]
$early_buffer setLocation $early_x $early_y
$early_buffer setPlacementStatus PLACED
[$early_buffer findITerm A] connect $root_net
[$early_buffer findITerm Y] connect $early_net
foreach flop $phy_flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $early_net
}
# The slip flop hangs on the root net through a buffer of its own beside it,
# one buffer stage before the PHY input flops. Behind the early buffer it was
# clocked 84.8 ps after the partition's pin at SS, 28.8 ps of it in the early
# buffer and the wire that feeds it, and the slip missed its window at the
# top by 17.8 ps (top-signoff-14). With its clock pin on the root net itself,
# that net clocked a register, so the global router took it for a leaf and
# gave it the signal layers: it ran 97 um on M3, and the clock pin's slew was
# 91.2 ps against 60 (lane-signoff-15). With only buffers on it the root net
# takes the clock layers. The input flops stay behind the early buffer, since
# the root buffer alone left them at a clock slew of 118 ps
# (lane-slip-probe-1).
set slip_clock_net [odb::dbNet_create $block clock_phy_slip]
$slip_clock_net setSigType CLOCK
set slip_buffer [odb::dbInst_create $block [$db findMaster $clock_slip_buffer] clock_phy_slip_buffer]
$slip_buffer setLocation {*}[$slip_flop getLocation]
$slip_buffer setPlacementStatus PLACED
[$slip_buffer findITerm A] connect $root_net
[$slip_buffer findITerm Y] connect $slip_clock_net
set pin [$slip_flop findITerm CLK]
$pin disconnect
$pin connect $slip_clock_net
create_ndr -name clock_phy_wide -spacing $clock_early_spacing -width $clock_early_width
assign_ndr -ndr clock_phy_wide -net clock_phy_root

flow_check_ndr_widths clock_phy_wide
puts "FLOW early branch from the pin: root at ([expr {$root_x / 1000.0}], [expr {$root_y / 1000.0}]), [llength $phy_flops] flops, [$slip_flop getName] behind [$slip_buffer getName] on the root net"

# Use SLVT for the buffers between the slip flop and its port, and the
# setup's stronger flop for the slip flop itself, since the slip's budget
# counts them with the clock
set slip_net [[$block findBTerm phy_slip] getNet]
set driver [$slip_net getFirstOutput]
while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $slip_flop} {
        $inst swapMaster [$db findMaster $clock_slip_flop]
        puts "FLOW [$inst getName] now $clock_slip_flop"
        break
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast]} {
        $inst swapMaster [$db findMaster $fast]
        puts "FLOW [$inst getName] now $fast"
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
}

# Remove the leaf buffers that the move left without loads
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Repair the leaves' slew on estimated wires at the slow corner, with the
# SRAMs and the PHY flops on their leaves
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/lib/clock_leaves.tcl
flow_clock_leaf_repair $clock_slew_limit $clock_leaf_span
