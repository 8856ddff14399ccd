# ECO ON THE ROUTED DATABASE
# Mends on the routed database what the sign-off checks find on a routed
# layout, with parasitics extracted from its wires: names that the SPEF
# cannot carry, ports without a buffer, slew, and hold in each mode of
# ECO_MODES. New and resized cells alone are legalized, and ECO_REROUTE
# decides how the changed nets are routed:
#   none     only the renaming, which needs no routing, is made;
#   changed  the flow's global route is read back and only the nets whose
#            pins changed lose their wires;
#   all      every signal wire is removed and the design is routed afresh.
source [file join [file dirname [info script]] eco_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb 5_route.sdc
set block [ord::get_db_block]
set before [eco_cells]
eco_rename
set reroute [expr { [env_var_exists_and_non_empty ECO_REROUTE] ? $::env(ECO_REROUTE) : "all" }]
if { $reroute == "none" } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# PARASITICS
# The SPEF comes from the session before (eco_extract.tcl). New nets have
# none until they are routed; they are short, beside their pins.
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# EDITS AND REPAIR
# Slew is repaired on the flow's SDC, which leaves scan_en free, so that its
# tree is repaired too.
remove_fillers
if { $reroute == "changed" } {
  read_guides $::env(RESULTS_DIR)/route.guide
  global_route -start_incremental
}
eco_port_buffers
set_propagated_clock [all_clocks]
read_parasitics $spef

# A level may balance its clock leaves again on the extracted parasitics
# (ECO_CLOCK_TCL, into ECO_CLOCK_SKEW_WINDOW), ahead of the repairs.
if { [env_var_exists_and_non_empty ECO_CLOCK_TCL] } {
  set ::eco_clock_window $::env(ECO_CLOCK_SKEW_WINDOW)
  set ::eco_clock_parasitics { read_parasitics $::spef }
  source $::env(ECO_CLOCK_TCL)
}
# A level may repair slew and capacitance with a margin (ECO_SLEW_MARGIN, in
# percent), since sign-off extracts the new routing afresh.
set design_margin [expr { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0 }]
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
eco_hold { read_parasitics $::spef }
# A level may repair setup in its main mode too (ECO_SETUP_MARGIN, in ps):
# hold buffers that the repair after the tree put on a shared net can slow
# a bounded path that no hold check needs them on (port-route-58b). Hold is
# repaired again afterwards, which leaves setup as it is.
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
  eco_read_mode [lindex $::env(ECO_MODES) 0] { read_parasitics $::spef }
  if { [env_var_exists_and_non_empty ECO_SETUP_EXCLUDE] } {
    set_false_path -setup -to [get_ports $::env(ECO_SETUP_EXCLUDE)]
  }
  puts "ECO setup in mode [lindex $::env(ECO_MODES) 0]"
  report_worst_slack -max
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  report_worst_slack -max
  eco_hold { read_parasitics $::spef }
}
eco_legalize $before

# ROUTING
if { $reroute == "changed" } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } { continue }
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "ECO: wires of $changed changed nets removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
} else {
  set signal_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } { continue }
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
  puts "ECO: wires of $signal_nets nets removed for routing afresh"
  set global_args [expr { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : {-congestion_iterations 30 -verbose} }]
  pin_access
  global_route {*}$global_args -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -drc_report_iter_step 5 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } { lappend route_args -or_seed $::env(OR_SEED) }
# The router can stop in its first pass on pins without an access point
# (DRT-1231), on nets that the ECO did not touch. Its error names no pin, so
# the pins come from this session's log. Their nets lose their wires too,
# and the route starts again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set released {}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } { break }
  if { $reroute != "changed" || $attempt > 10 || ![string match *DRT-1231* $message] } {
    error $message
  }
  set log [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set count 0
  foreach { line pin } $pins {
    if { [lsearch -exact $released $pin] >= 0 } { continue }
    lappend released $pin
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } { error "ECO: no instance $inst_name in $message" }
    set net [[$inst findITerm $pin_name] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  if { $count == 0 } { error $message }
  puts "ECO: wires of $count more nets removed, route attempt [expr { $attempt + 1 }]"
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
