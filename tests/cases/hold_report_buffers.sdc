set_units -time ps -capacitance fF

create_clock -name scan_clk -period 10000 [get_ports {clk_a clk_b}]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The capturing tree arrives 600 ps late, which three buffers cannot cover.
set_clock_latency 600 [get_pins capture/CLK]

set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports {scan_in data}]
set_output_delay 0 -clock scan_clk [get_ports scan_out]
