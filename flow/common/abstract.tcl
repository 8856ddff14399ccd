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

# VIEWS
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
