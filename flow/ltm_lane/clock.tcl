# Lane clock tree

# The partition's clock tree is not built yet, and no stage sources this file.
# It will hold the tree from core_clk to the registers, with the SRAM clock pins
# hung on the register tree, the PHY input and slip flops on an early branch,
# and the constraints read again once the tree is built.
error "flow/ltm_lane/clock.tcl: the clock tree is not built yet"
