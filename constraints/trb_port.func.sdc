set_units -time ps -capacitance fF

# CLOCKS

create_clock -name src_clk -period 833.3 [get_ports src_clk]
create_clock -name trc_clk -period 889 [get_ports trc_clk]

# The timestamp is launched on ts_clk in the top, and the scan inputs are
# static in functional mode. Virtual clocks give both a launch edge, so that
# their paths are bounded crossings.
create_clock -name ts_clk -period 10000
create_clock -name scan_virtual -period 10000

set_clock_uncertainty -setup 25 [get_clocks src_clk]
set_clock_uncertainty -setup 26.7 [get_clocks trc_clk]
set_clock_uncertainty -setup 300 [get_clocks {ts_clk scan_virtual}]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {src_clk trc_clk}]
}

# In functional mode the src_clk mux passes src_clk and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# SOURCE INTERFACE

source /opt/signoff/sdc.tcl

set source_inputs [get_ports {src_valid src_data[*]}]
set source_outputs [get_ports src_ready]
set src_clock_arrival [at_mean_arrival src_clk]

set_input_delay {*}$src_clock_arrival -max 405 $source_inputs
set_input_delay {*}$src_clock_arrival -min 0 $source_inputs
set_output_delay {*}$src_clock_arrival -max 405 $source_outputs
set_output_delay {*}$src_clock_arrival -min 0 $source_outputs

# WORD AND CONFIGURATION INTERFACE

set trace_inputs [get_ports {word_pop cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush_req}]
set trace_outputs [get_ports {word_valid word_data[*] word_count[*] word_reset cfg_ack cfg_rdata[*] cfg_flush_ack}]
set trc_clock_arrival [at_mean_arrival trc_clk]

set_input_delay {*}$trc_clock_arrival -max 445 $trace_inputs
set_input_delay {*}$trc_clock_arrival -min 0 $trace_inputs
set_output_delay {*}$trc_clock_arrival -max 445 $trace_outputs
set_output_delay {*}$trc_clock_arrival -min 0 $trace_outputs

# RESETS

# Each reset pin is asynchronous and reaches only reset synchronizers,
# whose assertion must reach both asynchronous stages within one cycle of
# their clock. trc_rst_n feeds one synchronizer on trc_clk and one on
# src_clk, so it takes the src_clk period.
set_max_delay 833 -ignore_clock_latency -from [get_ports src_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports trc_rst_n]
set_false_path -hold -from [get_ports {src_rst_n trc_rst_n}]

# The timer follows the clear arc of the reset synchronizer only with this
# switch, and src_rst_n must clear src_ready through it within 240 ps, pin
# to pin. The bound adds the 405 ps output budget, which the timer takes off.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 645 -ignore_clock_latency -from [get_ports src_rst_n] -to [get_ports src_ready]

# The fall of trc_rst_n must pass the clear arc of the src_clk copy and reach
# its first retiming flop before the src_clk edge that enters the partition
# with it, so that the last edges that carry a transfer count from the pins.
# That flop's clock arrives at least 215 ps after the pin at SS, so the bound
# of 150 ps, setup included, keeps 65 ps for the tree. The flow aims at 120.
set_max_delay 150 -ignore_clock_latency -from [get_ports trc_rst_n] -to [get_pins *u_src_trc_reset_sync*retime*/D]

# TIMESTAMP

# The Gray timestamp comes from ts_clk in the top and lands in synchronizers
# at the pins. With 500 ps in the top and 30 ps of launch skew, this bound
# keeps the bit-to-bit skew within 700 ps.
set_input_delay 0 -clock ts_clk [get_ports ts_gray[*]]
set_max_delay 150 -ignore_clock_latency -from [get_ports ts_gray[*]]
set_false_path -hold -from [get_ports ts_gray[*]]

# SCAN PORTS

# In functional mode the chains carry no data, and the bound only keeps the
# ports timed.
set_input_delay 0 -clock scan_virtual [get_ports scan_in[*]]
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 889 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# SCAN CROSSINGS

# Once the chains are stitched, a chain passes from one clock tree to the
# other only through a lockup latch.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # In functional mode the path from a lockup latch carries no data and
    # joins unrelated clocks, so it is bounded like a crossing.
    set_max_delay 889 -ignore_clock_latency -from $lockups -to [get_clocks {src_clk trc_clk}]
    # The chain is only shifted in shift mode, where this path keeps its hold check.
    set_false_path -hold -from $lockups -to [get_clocks {src_clk trc_clk}]
}

# CROSSINGS

# Every crossing is bounded by the period of its receiving clock, or tighter
# for the Gray pointers, and has no hold check, because the receiving side
# reads it only after a synchronizer.

# FIFO write pointers are Gray coded. 600 ps and 30 ps of launch skew keep
# the bit-to-bit skew within 700 ps.
set_max_delay 600 -ignore_clock_latency -from [get_clocks src_clk] -to [get_pins *u_write_sync*stage1*/D]
set_false_path -hold -from [get_clocks src_clk] -to [get_pins *u_write_sync*stage1*/D]

# FIFO read pointers are Gray coded, with the same bound.
set_max_delay 600 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_pins *u_read_sync*stage1*/D]
set_false_path -hold -from [get_clocks trc_clk] -to [get_pins *u_read_sync*stage1*/D]

# An entry is written at the same edge that moves its write pointer, and the
# read register takes it two trc_clk edges after the pointer lands.
set_max_delay 889 -ignore_clock_latency -from [get_cells *u_fifo*entry*] -to [get_clocks trc_clk]
set_false_path -hold -from [get_cells *u_fifo*entry*] -to [get_clocks trc_clk]

# Restart flags and their acknowledges are levels into two-flop synchronizers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks src_clk] -to [get_pins *u_trc_restart*u_peer_sync*stage1*/D]
set_false_path -hold -from [get_clocks src_clk] -to [get_pins *u_trc_restart*u_peer_sync*stage1*/D]
set_max_delay 833 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_pins *u_src_restart*u_peer_sync*stage1*/D]
set_false_path -hold -from [get_clocks trc_clk] -to [get_pins *u_src_restart*u_peer_sync*stage1*/D]

# Configuration request and acknowledge are toggles into two-flop synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_pins *u_config*u_request_sync*stage1*/D]
set_false_path -hold -from [get_clocks trc_clk] -to [get_pins *u_config*u_request_sync*stage1*/D]
set_max_delay 889 -ignore_clock_latency -from [get_clocks src_clk] -to [get_pins *u_config*u_ack_sync*stage1*/D]
set_false_path -hold -from [get_clocks src_clk] -to [get_pins *u_config*u_ack_sync*stage1*/D]

# The held write, address and data change only with the request toggle, and
# the src side reads them after the request has passed its synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_cells *u_config*hold_*] -to [get_clocks src_clk]
set_false_path -hold -from [get_cells *u_config*hold_*] -to [get_clocks src_clk]

# Read data changes only with the acknowledge toggle, and the trc side takes
# it after the acknowledge has passed its synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_cells *u_config*read_data*] -to [get_clocks trc_clk]
set_false_path -hold -from [get_cells *u_config*read_data*] -to [get_clocks trc_clk]

# Flush request and acknowledge are toggles into two-flop synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_pins *u_flush*u_request_sync*stage1*/D]
set_false_path -hold -from [get_clocks trc_clk] -to [get_pins *u_flush*u_request_sync*stage1*/D]
set_max_delay 889 -ignore_clock_latency -from [get_clocks src_clk] -to [get_pins *u_flush*u_ack_sync*stage1*/D]
set_false_path -hold -from [get_clocks src_clk] -to [get_pins *u_flush*u_ack_sync*stage1*/D]
