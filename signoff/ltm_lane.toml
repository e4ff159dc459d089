include = "signoff/ltm_lane.limits.toml"
design = "designs/ltm_lane.json"

[files]
synth = "build/ltm_lane/1_synth.v"
odb = "build/ltm_lane/6_final.odb"
gds = "build/ltm_lane/6_final.gds"

# SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ltm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_lane.sdc"]

# port budgets from the top floorplan (specification, section Port budgets)
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [-0.09, 0.56]
output_ns = [0.0, 0.80]
against = "pin"

# PHY flops on their own early branch (specification, section Clock tree)
[[timing.offset]]
name = ["u_rx/*"]
reason = "the PHY input and slip flops are clocked from an early branch straight from the core_clk pin, because the PHY is clocked in phase with the top's pin and the slip's budget counts their clock arrival"

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The PHY samples the slip at the pin's edge in shift mode too, and the slip
# flop sits on the early branch.
[[timing.port]]
name = "phy_slip"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

# reserved status bits
[[allow]]
what = "constant_output"
names = ["status[6]", "status[7]"]
reason = "status bits 7:6 are reserved and read as zero (interface, section on the partition ports)"

# partition bench: class counters past their carries, bit-error groups, the partition's own reset, and
# seed loads while the key tables are rebuilt
[[extra_bench]]
top = "ltm_lane_tb"
files = ["tb/ltm_lane_tb.sv"]
plusargs = ["+test=counters", "+test=reset +verilator+rand+reset+2", "+test=scr_poly", "+test=scr_poly_reload", "+test=fifo_rate"]
