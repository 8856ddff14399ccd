set_units -time ps -capacitance fF
create_clock -name src_clk -period 833.3 [get_ports src_clk]
create_clock -name trc_clk -period 889 [get_ports trc_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock src_clk [get_ports d]

# The pointer is a crossing into the synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_clocks src_clk] -to [get_pins *u_write_sync*stage1*/D]
set_false_path -hold -from [get_clocks src_clk] -to [get_pins *u_write_sync*stage1*/D]

# Wire load on the detour
set_load 40 [get_nets detour*]
