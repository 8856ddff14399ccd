set_units -time ps -capacitance fF
create_clock -name src_clk0 -period 833.3 [get_ports src_clk0]
set_clock_uncertainty -setup 25 [get_clocks src_clk0]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [get_clocks src_clk0]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Wire load on every link of the chain
set_load 20 [get_nets chain*]

source /opt/signoff/sdc.tcl
set src_clock_arrival [at_mean_arrival src_clk0]
set_input_delay {*}$src_clock_arrival -max 375 [get_ports {src_valid0 src_data0[*]}]
set_input_delay {*}$src_clock_arrival -min 0 [get_ports {src_valid0 src_data0[*]}]
set_output_delay {*}$src_clock_arrival -max 375 [get_ports src_ready0]
set_output_delay {*}$src_clock_arrival -min 0 [get_ports src_ready0]
