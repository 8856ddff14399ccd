set_units -time ps -capacitance fF

# CLOCKS

create_clock -name trc_clk -period 889 [get_ports trc_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
for {set port 0} {$port < 8} {incr port} {
    create_clock -name src_clk$port -period 833.3 [get_ports src_clk$port]
}

# Both modes are timed together so that shift paths get hold repair. In
# shift mode scan_clk passes the three clock muxes and reaches the
# partitions on their trc_clk and scan_clk pins.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 26.7 [get_clocks trc_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks {ts_clk scan_clk}]
set_clock_uncertainty -setup 25 [get_clocks src_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_clk never runs with the functional clocks, and test_mode and scan_en
# stay free here.
set_clock_groups -physically_exclusive -group [get_clocks {trc_clk hclk ts_clk src_clk*}] -group [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

source /opt/signoff/sdc.tcl

# SOURCE INTERFACES

for {set port 0} {$port < 8} {incr port} {
    set source_inputs [get_ports [list src_valid$port "src_data$port\[*\]"]]
    set source_outputs [get_ports src_ready$port]
    set src_clock_arrival [at_mean_arrival src_clk$port]

    set_input_delay {*}$src_clock_arrival -max 375 $source_inputs
    set_input_delay {*}$src_clock_arrival -min 0 $source_inputs
    set_output_delay {*}$src_clock_arrival -max 375 $source_outputs
    set_output_delay {*}$src_clock_arrival -min 0 $source_outputs
}

# DRAIN INTERFACE

set drain_inputs [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set trc_clock_arrival [at_mean_arrival trc_clk]

set_input_delay {*}$trc_clock_arrival -max 355 $drain_inputs
set_input_delay {*}$trc_clock_arrival -min 0 $drain_inputs
set_output_delay {*}$trc_clock_arrival -max 445 $drain_outputs
set_output_delay {*}$trc_clock_arrival -min 0 $drain_outputs

# AHB-LITE INTERFACE

set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set hclk_arrival [at_mean_arrival hclk]

set_input_delay {*}$hclk_arrival -max 1100 $bus_inputs
set_input_delay {*}$hclk_arrival -min 0 $bus_inputs
set_output_delay {*}$hclk_arrival -max 1100 $bus_outputs
set_output_delay {*}$hclk_arrival -min 0 $bus_outputs

# RESETS

# Each reset pin is asynchronous and reaches only reset synchronizers, in the
# top or in the partitions, whose assertion must reach both asynchronous
# stages within one cycle of their clock.
set_max_delay 889 -ignore_clock_latency -from [get_ports trc_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ts_rst_n]
set_false_path -hold -from [get_ports {trc_rst_n hresetn ts_rst_n}]
set_max_delay 889 -ignore_clock_latency -to [get_pins u_port*/trc_rst_n]
set_max_delay 833 -ignore_clock_latency -to [get_pins u_port*/src_rst_n]
set_false_path -hold -to [get_pins {u_port*/trc_rst_n u_port*/src_rst_n}]

# src_rst_nN must clear src_readyN within 300 ps, pin to pin, through the
# partition's reset synchronizer. The bound adds the 375 ps output budget,
# which the timer takes off.
for {set port 0} {$port < 8} {incr port} {
    set_max_delay 675 -ignore_clock_latency -from [get_ports src_rst_n$port] -to [get_ports src_ready$port]
}

# CAPTURE UNDER SCAN_CLK
# With scan_en free, the functional D inputs of the scan flops are timed on
# scan_clk as well, across trees whose insertion differs by hundreds of ps.
# Sign-off has no capture mode, and hold buffers there only lengthened the
# functional crossings (103 ps over the hclk to trc_clk bound after the
# tree), so these pins keep their setup check and lose the hold one. The
# scan flops exist from the floorplan on.
set capture_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == D"]
if {[llength $capture_pins]} {
    set_false_path -hold -from [get_clocks scan_clk] -to $capture_pins
}

# SCAN INTERFACE

set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports scan_out[*]]
set scan_clock_arrival [at_mean_arrival scan_clk]

set_input_delay {*}$scan_clock_arrival -max 5000 $scan_inputs
set_input_delay {*}$scan_clock_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_clock_arrival -max 5000 $scan_outputs
# Flat timing counts the scan_out budgets from the register nearest the
# mean scan_clk arrival of the whole hierarchy, and this repair from the
# one nearest the top's own mean. At SS in top-route-15 their hold checks
# took those clocks at 601.6 and 461.9 ps, 139.7 ps apart. The flow
# repairs scan_out hold to 160 ps after its reference, which leaves 20 ps
# for routing, and sign-off keeps the budget of 0. The timer takes a
# minimum output delay as the negative of the outside hold time, so the
# value is negative.
set_output_delay {*}$scan_clock_arrival -min -160 $scan_outputs

# FUNCTIONAL PORTS IN SHIFT

# The shift budgets of the functional pins are added, so that their shift
# hold is repaired as well. src_ready is left out, because its bound from
# src_rst_n would be taken against the shift budget.
set functional_inputs [get_ports {src_valid* src_data* drain_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {drain_valid drain_data[*] hrdata[*] hreadyout hresp}]

set_input_delay {*}$scan_clock_arrival -add_delay -max 5000 $functional_inputs
set_input_delay {*}$scan_clock_arrival -add_delay -min 0 $functional_inputs
set_output_delay {*}$scan_clock_arrival -add_delay -max 5000 $functional_outputs
set_output_delay {*}$scan_clock_arrival -add_delay -min 0 $functional_outputs

# TIMESTAMP

# The Gray register fans out to the eight partitions and to the hclk
# synchronizer. 500 ps here, 150 ps inside a partition and 30 ps of launch
# skew keep the bit-to-bit skew within 700 ps.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_port*/ts_gray*]
set_false_path -hold -to [get_pins u_port*/ts_gray*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_pins *u_time_sample*u_gray_sync*stage1*/D]
set_false_path -hold -from [get_clocks ts_clk] -to [get_pins *u_time_sample*u_gray_sync*stage1*/D]

# SCAN LOCKUP LATCHES

# The flow stitches the chains after synthesis and puts a lockup latch
# wherever a chain passes from one clock tree to another.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set functional_clocks [get_clocks {trc_clk hclk ts_clk src_clk*}]
    set lockup_inputs [get_pins scan_lockup_*/D]
    set lockup_outputs [get_pins scan_lockup_*/Q]
    set scan_inputs [get_pins */SI]

    # The chains shift only on scan_clk, so on the functional clocks a path
    # into or out of a lockup latch carries no data. It is bounded by half a
    # shift period, the window that the latch gives it in shift, and has no
    # hold check.
    set_max_delay 5000 -ignore_clock_latency -from $functional_clocks -to $lockup_inputs
    set_false_path -hold -from $functional_clocks -to $lockup_inputs
    # Latch to the next scan input
    set_max_delay 5000 -ignore_clock_latency -from $functional_clocks -through $lockup_outputs -to $scan_inputs
    set_false_path -hold -from $functional_clocks -through $lockup_outputs -to $scan_inputs
}

# CROSSINGS

# The register interface crosses between hclk and trc_clk by a toggle
# handshake with held data. Each crossing is bounded by the period of its
# receiving clock and has no hold check, because the receiving side reads
# it only after a synchronizer.

# Request toggle and the hclk reset state, levels into two-flop synchronizers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {*u_control*u_request_sync*stage1*/D *u_control*u_ahb_reset_sync*stage1*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {*u_control*u_request_sync*stage1*/D *u_control*u_ahb_reset_sync*stage1*/D}]

# The held write flag, index and data change only with the request toggle.
set_max_delay 889 -ignore_clock_latency -from [get_cells {*u_ahb*request_write* *u_ahb*request_index* *u_ahb*request_wdata*}] -to [get_clocks trc_clk]
set_false_path -hold -from [get_cells {*u_ahb*request_write* *u_ahb*request_index* *u_ahb*request_wdata*}] -to [get_clocks trc_clk]

# Acknowledge toggle and the trc_clk reset state, levels into two-flop synchronizers.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_pins {*u_ahb*u_acknowledge_sync*stage1*/D *u_ahb*u_trace_reset_sync*stage1*/D}]
set_false_path -hold -from [get_clocks trc_clk] -to [get_pins {*u_ahb*u_acknowledge_sync*stage1*/D *u_ahb*u_trace_reset_sync*stage1*/D}]

# The held response data and error flag change only with the acknowledge toggle.
set_max_delay 2000 -ignore_clock_latency -from [get_cells *u_control*response_*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells *u_control*response_*] -to [get_clocks hclk]
