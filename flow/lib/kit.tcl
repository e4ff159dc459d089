# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_unzipped $::env(FLOW_BUILD)/kit

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_sram_masters {fakeram_256x64 fakeram_256x128}

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_port_driver BUFx4_ASAP7_75t_L
set kit_buffer BUFx2_ASAP7_75t_L

# The x0p5 and x1p cells crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates enter only by name.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Return the standard-cell Liberty files of one corner (SS, FF) and Vt (L, SL).
proc kit_cell_libs {corner vt} {
    global kit_unzipped
    set flavour [dict get {L LVT SL SLVT} $vt]
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend files {*}[glob $kit_unzipped/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib]
    }
    return $files
}

proc kit_sram_libs {} {
    global kit_dir kit_sram_masters
    return [lmap name $kit_sram_masters { string cat $kit_dir/lib/NLDM/$name.lib }]
}

proc kit_sram_lefs {} {
    global kit_dir kit_sram_masters
    return [lmap name $kit_sram_masters { string cat $kit_dir/lef/$name.lef }]
}
