kind = "block"
kit = "asap7"
cells = 44000

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# partition routing
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# partition share of the static drop
[limits]
ir_drop_pct = 1.0

# SRAM power estimates
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 7.0 }

# outline at the starting utilization
[[goal]]
figure = "die_area_um2"
max = 11870
