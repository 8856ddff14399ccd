set_units -time ps -capacitance fF
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {q0 q1 q2 q3}]

# Heavy wire behind the input buffer
set_load 150 [get_nets slow]

# A fanout limit of three, which the buffer's four loads exceed and the
# clock's three meet, so that the report also holds a fanout section. The
# cells' own views set no fanout limit.
set_max_fanout 3 [current_design]
