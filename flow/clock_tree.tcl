# Clock tree stage
source flow/lib/flow.tcl

flow_read_kit
flow_read_db 4_detail
flow_read_sdc

# Estimate clock wires on M5, the layer the trunks take, rather than the
# platform's average of every layer
set_wire_rc -clock -layer M5

# Build the level's tree
source flow/$flow_level/clock.tcl

# Legalize the clock buffers and join them to the supply
detailed_placement
global_connect
flow_write_db 5_1_tree
