kind = "block"
kit = "asap7"
cells = 28000

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "aux_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY words and slip requests, timed from the clock at the core_clk pin
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
against = "pin"

# merged record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# triggers
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# AUX lines
[[timing.port]]
name = "aux_*_rx"
modes = ["func"]
input_ns = [0.0, 4.5]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# top routing and power layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# top share of the static drop
[limits]
ir_drop_pct = 2.0

# merged stream throughput
[[goal]]
figure = "bench_stream_records_per_kcycle"
min = 990

# trigger latency
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 11

# AUX record ordering
[[goal]]
figure = "bench_aux_order_error_ns"
max = 10

# outline from the partitions' starting utilization, with the two SRAM columns
# of the trigger queue east of column 3
[[goal]]
figure = "die_area_um2"
max = 131180
