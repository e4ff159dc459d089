include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"
patience = 4

[files]
synth = "build/ltm_top/1_synth.v"
odb = "build/ltm_top/6_final.odb"
gds = "build/ltm_top/6_final.gds"

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# hardened lane partition
[[macro]]
name = "ltm_lane"
lef = "build/ltm_lane/views/ltm_lane.lef"
gds = "build/ltm_lane/6_final.gds"
lib = { slow = "build/ltm_lane/views/ltm_lane_slow.lib", fast = "build/ltm_lane/views/ltm_lane_fast.lib", typical = "build/ltm_lane/views/ltm_lane_typical.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/ltm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

# lockup latch of chain 8
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 8 passes from the AXI registers behind the clock mux to the core_clk registers"

# AUX lines
[[crossing]]
scheme = "synchroniser"
from = ["aux_a_rx", "aux_b_rx"]
reason = "asynchronous AUX lines, sampled on aux_clk after a two-flop synchronizer"

# clocks that the SDC derives from core_clk
[[timing.clock]]
name = "axi_clk_mux"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan ports, held in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
