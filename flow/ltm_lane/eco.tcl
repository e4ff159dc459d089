# Lane ECO

# No ECO has been made on the partition, and no stage sources this file.
error "flow/ltm_lane/eco.tcl: no ECO is defined"
