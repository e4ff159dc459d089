# Scan flop stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 2_1_floorplan
flow_read_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net behind its port buffer
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $kit_port_driver} {
    set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "FLOW scan enable net [$enable getName]"

# Tie the scan inputs low until the chains are stitched
set tie_master [$db findMaster [lindex $kit_tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $kit_tie_low 1]] connect $tie_net

# Swap every DFFHQN flop for the scan flop of the same drive
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        flow_fail "no scan flop SDFH$drive for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
puts "FLOW swapped $swapped flops for scan flops"

# Enable the inserted clock gates in shift so that their registers shift too.
# Synthesis tied their test enables low, and a gate of the RTL keeps its own.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $kit_tie_low 0]} {
        $pin disconnect
        $pin connect $enable
        incr gates
    }
}
puts "FLOW $gates clock gates take the scan enable"

# Give each tie its own cell
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

flow_write_db 2_2_scan
