set_units -time ps -capacitance fF
create_clock -name clk -period 300 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

# Wire load on every link of the chain
set_load 20 [get_nets chain*]
