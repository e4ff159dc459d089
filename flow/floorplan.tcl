# Floorplan stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_netlist
flow_read_sdc

# Drop the netlist's dead logic before it is sized
eliminate_dead_logic

# Build outline, macros, pins and port band
source flow/$flow_level/floorplan.tcl
flow_check_macros

# Set the routing layers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

flow_write_db 2_1_floorplan
