set_units -time ps -capacitance fF
create_clock -name src_clk -period 833.3 [get_ports src_clk]
create_clock -name trc_clk -period 889 [get_ports trc_clk]
set_propagated_clock [all_clocks]

# Wire load on the branch
set_load 10 [get_nets branch*]
