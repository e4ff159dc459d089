# Tap cell stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 2_2_scan

# Cut rows around the macros, drop the slivers and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo -row_min_width $tap_row_min_width

flow_write_db 2_3_tapcell
