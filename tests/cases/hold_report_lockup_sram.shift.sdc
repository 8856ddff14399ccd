set_units -time ps -capacitance fF

create_clock -name scan_clk -period 10000 [get_ports {clk_a clk_b}]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The capturing tree arrives 5.6 ns late, beyond the half period that the
# lockup latch covers.
set_clock_latency 5600 [get_pins last/CLK]

set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports {scan_in data}]
set_output_delay 0 -clock scan_clk [get_ports scan_out]
