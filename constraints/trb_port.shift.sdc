set_units -time ps -capacitance fF

# CLOCKS

# In shift mode the top's trc_clk mux sends scan_clk to the trc_clk pin, so
# one clock is defined on both pins and both trees shift on it.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk trc_clk}]

# The timestamp is launched on ts_clk in the top. A virtual clock gives it a
# launch edge, so that its paths are bounded crossings.
create_clock -name ts_clk -period 10000

set_clock_uncertainty -setup 300 [get_clocks {scan_clk ts_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# In shift mode the src_clk mux passes scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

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
set functional_inputs [get_ports {src_valid src_data[*] word_pop cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush_req}]
set functional_outputs [get_ports {src_ready word_valid word_data[*] word_count[*] word_reset cfg_ack cfg_rdata[*] cfg_flush_ack}]

set_input_delay {*}$scan_clock_arrival -max 5000 $functional_inputs
set_input_delay {*}$scan_clock_arrival -min 0 $functional_inputs
set_output_delay {*}$scan_clock_arrival -max 5000 $functional_outputs
set_output_delay {*}$scan_clock_arrival -min 0 $functional_outputs

# RESETS

# Each reset pin is asynchronous and reaches only reset synchronizers, two
# for trc_rst_n. The bounds are the functional ones.
set_max_delay 833 -ignore_clock_latency -from [get_ports src_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports trc_rst_n]
set_false_path -hold -from [get_ports {src_rst_n trc_rst_n}]

# TIMESTAMP

# The Gray timestamp comes from ts_clk in the top and lands in synchronizers
# at the pins. The bound is the functional one.
set_input_delay 0 -clock ts_clk [get_ports ts_gray[*]]
set_max_delay 150 -ignore_clock_latency -from [get_ports ts_gray[*]]
set_false_path -hold -from [get_ports ts_gray[*]]
