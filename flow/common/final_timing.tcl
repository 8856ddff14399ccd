source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# MODE CONSTRAINTS AND PARASITICS
# The parasitics are read for each corner, since read once they serve only
# the first and leave fast-corner hold a few ps off. They are read before
# the constraints too, for the port budgets' mean (mode_sdc.tcl).
source [file join [file dirname [info script]] mode_sdc.tcl]
set ::clock_tree_built 1
read_flow_constraints $::env(MODE_SDC) {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# WORST PATHS
set report $::env(REPORTS_DIR)/6_paths_$::env(MODE).txt
set handle [open $report w]
puts $handle "Mode $::env(MODE), routed, extracted parasitics"
close $handle
report_tns >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -format full_clock_expanded -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -format full_clock_expanded -digits 1 >> $report
}
report_clock_latency -digits 1 >> $report
