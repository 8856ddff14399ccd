source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)

# CONSTRAINTS WITHOUT DRIVERS
# The timing model counts an input's driving cell into every arc, the clock
# port's too, so the views are written from a copy without set_driving_cell.
set committed [open $::env(CONSTRAINTS_SDC)]
set lines [split [read $committed] "\n"]
close $committed
set copy [open $::env(RESULTS_DIR)/abstract_$corner.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

set ::clock_tree_built 1
load_design 6_final.odb abstract_$corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# SHIFT ARCS
# The top times its shift mode on these views. In shift every scan flop
# takes SI and every clock gate passes its clock, so the scan clocks check
# neither the flops' D pins nor the gates' enables. Without this the views
# gave src_data hold arcs against scan_clk, which missed by 0.8 ns at the
# top in shift.
if { [llength [get_clocks -quiet scan_clk*]] } {
  set capture_pins [concat \
    [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]]
  set_false_path -to [get_clocks scan_clk*] -through $capture_pins
}

# VIEWS
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
