# Lane partition floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the SRAMs by master
set ring {}
set trace {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend ring $inst }
        fakeram_256x64 { lappend trace $inst }
    }
}
if {[llength $ring] != 1 || [llength $trace] != 2} {
    flow_fail "expected one ring SRAM and two trace SRAMs, found [llength $ring] and [llength $trace]"
}
set ring [lindex $ring 0]
set trace [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $trace]

# Measure the logic
set cell_area [flow_cell_area]
set sram_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
set ring_height [expr {[[$ring getMaster] getHeight] / double($dbu)}]
set trace_height [expr {[[[lindex $trace 0] getMaster] getHeight] / double($dbu)}]
set column_height [expr {max($ring_height, 2 * $trace_height + $floorplan_sram_gap)}]
puts "FLOW standard cells [format %.1f $cell_area] um2"
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Size the core so that the cells fill the utilization of the free area.
# The two SRAM columns and their halos toward the logic are not free. The
# height leaves at least 5 um of rows for the front end between the PHY band
# and the columns, and steps stay on the row and track grids.
set keepout [expr {2 * ($sram_width + $floorplan_halo) * ($column_height + $floorplan_halo)}]
set core_area [expr {$cell_area / $floorplan_utilization + $keepout}]
set core_height [expr {sqrt($core_area / $floorplan_aspect)}]
set core_height [expr {max($core_height, $column_height + $floorplan_halo + $floorplan_phy_band + 5.0)}]
set core_height [expr {ceil($core_height / 1.08) * 1.08}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
puts "FLOW core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "FLOW free-area utilization [format %.3f [expr {$cell_area / ($core_width * $core_height - $keepout)}]]"

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_margin $floorplan_margin \
        [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place the SRAMs with place_macro, which puts their pins on the routing
# tracks. Placed off the tracks, their M4 pins cannot be reached by the
# detailed router. The SRAM is lowered by one M4 pitch first, so that the
# snap cannot lift it out of the core.
proc lane_place_sram {sram x y orientation} {
    global dbu
    set y [expr {$y / double($dbu) - 0.048}]
    place_macro -macro_name [$sram getName] -location [list [expr {$x / double($dbu)}] $y] \
        -orientation $orientation
    $sram setPlacementStatus FIRM
}

# Place the ring SRAM at the west edge, mirrored so that its pins face the logic
set core [$block getCoreArea]
lane_place_sram $ring [$core xMin] [expr {[$core yMax] - [[$ring getMaster] getHeight]}] MY

# Stack the trace SRAMs at the east edge, pins toward the logic
set top [$core yMax]
# A gap between them keeps the lowest pin of the upper SRAM clear of the
# lower SRAM's obstruction, which abutted it in run lane-route-2.
foreach sram $trace {
    set master [$sram getMaster]
    set top [expr {$top - [$master getHeight]}]
    lane_place_sram $sram [expr {[$core xMax] - [$master getWidth]}] $top R0
    set top [expr {$top - round($floorplan_sram_gap * $dbu)}]
}

# Place PHY pins on the south edge and spine pins on the north edge, over the
# logic between the SRAM columns, in the order of the data flow
set logic_x0 [expr {[[$ring getBBox] xMax] / double($dbu) + $floorplan_halo}]
set logic_x1 [expr {[[[lindex $trace 0] getBBox] xMin] / double($dbu) - $floorplan_halo}]
set middle [expr {($logic_x0 + $logic_x1) / 2}]
flow_place_pins [flow_port_names {phy_slip phy_valid phy_data[*]}] south \
    [expr {$middle - 12}] [expr {$middle + 12}] $floorplan_pin_layer
flow_place_pins [flow_port_names {
    reg_wdata[*] reg_addr[*] reg_we reg_req reg_rdata[*] reg_ack lane_id[*] rst_n ts_start freeze
    core_clk scan_en scan_in[*] scan_out[*] status[*] hit[*] rec_ready rec_idle rec_valid rec_data[*]
}] north $logic_x0 $logic_x1 $floorplan_pin_layer

# Buffer the ports. scan_en is held by case analysis, which buffer_ports skips.
buffer_ports
insert_buffer -net [get_nets scan_en] \
    -buffer_cell $kit_port_driver -buffer_name scan_en_buffer -net_name scan_en_buffered

# Keep the PHY port buffers alone in a band along the south edge
set band [odb::dbRegion_create $block phy_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($floorplan_phy_band * $dbu)}]
foreach name [flow_port_names {phy_slip phy_valid phy_data[*]}] {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        $band addInst [$iterm getInst]
    }
}
