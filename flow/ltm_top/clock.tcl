# Top clock tree

# The top's clock tree is not built yet, and no stage sources this file. It
# will hold the trunk from the core_clk pin up the channel between A1 and A2,
# the H-tree to one tap for each column, and the delay of the spine's own flops
# to match the partitions' internal insertion that their timing views give.
error "flow/ltm_top/clock.tcl: the clock tree is not built yet"
