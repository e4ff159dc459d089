# Lane constraints with a port name that matches nothing
source constraints/ltm_lane.sdc
set_input_delay -clock core_clk -max 450 [get_ports rec_redy]
