# Top ECO

# No ECO has been made on the top, and no stage sources this file.
error "flow/ltm_top/eco.tcl: no ECO is defined"
