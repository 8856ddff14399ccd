# REPAIR AT GLOBAL ROUTE
# After the flow's global route, slew repair and hold repair in each
# sign-off mode, on global-route parasitics, so that detailed routing meets
# them once. The flow's constraints return at the end, since the later
# stages take their SDC from this one.
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
set before [eco_cells]

# The resizer keeps the global route up to date itself, and legalization
# is routed as the flow does it. The ports were buffered before the global
# route (grt_eco_ports.tcl).
estimate_parasitics -global_routing

# A level may balance its clock leaves again on these parasitics first.
if { [env_var_exists_and_non_empty GRT_CLOCK_TCL] } {
  source $::env(GRT_CLOCK_TCL)
}

# Slew and capacitance with a margin, since detailed routing raised slews
# by up to 19% over global route's estimate (0.38 ns against 0.32 at SS).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Setup in the main mode. The arbiter met its paths on placement parasitics
# after the tree and missed by 94 ps at SS once routed. The margin covers the
# 19 ps by which detailed routing read worse than global route. Ports whose
# budget sign-off counts from the port's edge (ECO_SETUP_EXCLUDE) are met in
# flat timing and are left to it.
eco_read_mode [lindex $::env(ECO_MODES) 0] { estimate_parasitics -global_routing }
if { [env_var_exists_and_non_empty ECO_SETUP_EXCLUDE] } {
  set_false_path -setup -to [get_ports $::env(ECO_SETUP_EXCLUDE)]
}
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_worst_slack -max

eco_hold { estimate_parasitics -global_routing }
global_route -start_incremental
eco_legalize $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt

sta::clear_sta
if { [info exists ::clock_arrival::referenced] } {
  set ::clock_arrival::referenced {}
}
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
