# Lane constraints with every port left unconstrained
create_clock -name core_clk -period 1000 [get_ports core_clk]
