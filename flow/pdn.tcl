# Power grid stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 2_3_tapcell

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and straps over the core
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layers
foreach layer $pdn_rails {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
    lassign $connect lower upper cut_pitch
    set options {}
    if {$cut_pitch ne ""} {
        set options [list -cut_pitch $cut_pitch]
    }
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# Reach the macros' own supply pins
foreach macro_grid $pdn_macro_grids {
    lassign $macro_grid name cells lower upper cut_pitch
    set options {}
    if {$cut_pitch ne ""} {
        set options [list -cut_pitch $cut_pitch]
    }
    define_pdn_grid -macro -name $name -cells $cells -voltage_domains Core \
        -halo [lrepeat 4 $floorplan_halo]
    add_pdn_connect -grid $name -layers [list $lower $upper] {*}$options
}

pdngen
flow_check_supply

flow_write_db 2_floorplan
