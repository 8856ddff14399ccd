set_units -time ps -capacitance fF

# CLOCKS

# In shift mode the trc_clk, hclk and ts_clk muxes select scan_clk, and the
# partitions take it on their trc_clk and scan_clk pins.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# In shift mode the clock muxes pass scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' own muxes select scan_clk in shift mode, so the cluster
# clocks reach no register and are taken as stopped.
set_case_analysis 0 [get_ports src_clk*]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN INTERFACE

source /opt/signoff/sdc.tcl

set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set scan_clock_arrival [at_mean_arrival scan_clk]

set_input_delay {*}$scan_clock_arrival -max 5000 $scan_inputs
set_input_delay {*}$scan_clock_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_clock_arrival -max 5000 $scan_outputs
set_output_delay {*}$scan_clock_arrival -min 0 $scan_outputs

# FUNCTIONAL PORTS

# The tester drives and strobes the functional pins on scan_clk while the
# chains shift, with the half period of the scan ports.
set functional_inputs [get_ports {src_valid* src_data* drain_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {src_ready* drain_valid drain_data[*] hrdata[*] hreadyout hresp}]

set_input_delay {*}$scan_clock_arrival -max 5000 $functional_inputs
set_input_delay {*}$scan_clock_arrival -min 0 $functional_inputs
set_output_delay {*}$scan_clock_arrival -max 5000 $functional_outputs
set_output_delay {*}$scan_clock_arrival -min 0 $functional_outputs

# RESETS

# Each reset pin is asynchronous and reaches only reset synchronizers, in the
# top or in the partitions. The bounds are the functional ones.
set_max_delay 889 -ignore_clock_latency -from [get_ports trc_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ts_rst_n]
set_false_path -hold -from [get_ports {trc_rst_n hresetn ts_rst_n}]
set_max_delay 889 -ignore_clock_latency -to [get_pins u_port*/trc_rst_n]
set_max_delay 833 -ignore_clock_latency -to [get_pins u_port*/src_rst_n]
set_false_path -hold -to [get_pins {u_port*/trc_rst_n u_port*/src_rst_n}]

# src_rst_nN clears src_readyN through the partition's reset synchronizer.
# The bound is the functional 300 ps plus the 5 ns output budget of shift.
for {set port 0} {$port < 8} {incr port} {
    set_max_delay 5300 -ignore_clock_latency -from [get_ports src_rst_n$port] -to [get_ports src_ready$port]
}

# TIMESTAMP

# The partitions take the Gray timestamp only at D pins of scan flops, and
# their views carry no scan-clock check there, so in shift these pins end no
# path and need no bound.

# SCAN CAPTURE

# Every scan flop takes SI in shift, so no D pin captures in this mode. The
# hclk, ts_clk and trc_clk trees all run on scan_clk here, and hold at the D
# pins would buy buffers across them on crossings whose functional bound they
# then break (30 buffers and -50 ps at the hclk reset's synchronizer). Paths
# from the ports keep their hold check.
set scan_capture [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == D"]
# Before the flow swaps in the scan flops, there are none to name.
if {[llength $scan_capture]} {
    set_false_path -hold -from [all_registers] -to $scan_capture
}
