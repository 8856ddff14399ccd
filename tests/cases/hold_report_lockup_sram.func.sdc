set_units -time ps -capacitance fF

create_clock -name func_clk -period 1000 [get_ports {clk_a clk_b}]
set_clock_uncertainty -hold 8 [get_clocks func_clk]

# The SRAM clock arrives 400 ps late, so the address changes inside its
# hold window.
set_clock_latency 400 [get_pins u_sram/clk]

set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock func_clk [get_ports {scan_in data}]
set_output_delay 0 -clock func_clk [get_ports scan_out]
