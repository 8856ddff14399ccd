# REPAIR AT GLOBAL ROUTE
# After the flow's global route, slew repair and hold repair in each
# sign-off mode, on global-route parasitics, so that detailed routing meets
# them once. The flow's constraints return at the end, since the later
# stages take their SDC from this one.
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] mode_sdc.tcl]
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
# A level may bound the wire length too (ECO_MAX_WIRE_LENGTH, um). The
# resizer judges a net that it has just buffered on a Steiner estimate at
# the average wire resistance, and global routing may then run it on M2 to
# M4: in top-route-12 four nets of 212 to 280 um from new BUFx16f buffers
# read 0.43 to 0.47 ns on global-route parasitics at the end of this stage
# and up to 0.458 ns at sign-off, against 0.32.
proc eco_repair_design { } {
  set args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose]
  if { [env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH] } {
    lappend args -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
  }
  repair_design {*}$args
}
eco_repair_design

# PARTITION INPUTS
# The partitions' views set no slew limit on their inputs, and their timing
# arcs are scalar, so the repair above leaves the last wire to a partition
# pin as long as its driver allows. top-route-10 read up to 1.16 ns at SS
# routed (u_port7/scan_in[2]), and a 0.29 ns edge at u_port1/scan_in[2]
# that global route had put at 0.49 ns cost its shift hold 29 ps. Each
# input of a PARTITION_MASTER cell still over PARTITION_INPUT_SLEW (ps)
# after that repair gets a buffer beside its pin. The new nets are routed
# globally before they are timed: top-route-11 inserted them outside an
# incremental route, so the resizer saw no wire on them, and 12 pins on
# their nets missed slew once routed. The repair then runs again for the
# nets that now end at the new buffers.
if { [env_var_exists_and_non_empty PARTITION_INPUT_SLEW] } {
  global_route -start_incremental
  set partition_buffers 0
  foreach inst [get_cells -filter "ref_name == $::env(PARTITION_MASTER)"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [get_property $pin is_clock] } { continue }
      set slew [get_property $pin slew_max]
      if { $slew == "" || $slew <= $::env(PARTITION_INPUT_SLEW) } { continue }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $::env(PARTITION_INPUT_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_input_$partition_buffers -net_name partition_input
      incr partition_buffers
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 976 "Buffered $partition_buffers partition inputs over $::env(PARTITION_INPUT_SLEW) ps."
  eco_repair_design
}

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

# LEFTOVER HOLD
# At global route the resizer stops a few ps short of its margin (RSZ-0064)
# and a second call inserts nothing: top-route-16 left hwdata[6] to
# u_ahb.request_wdata[6] at +1.04 ps in shift, and routing took it to
# -0.94 ps at sign-off. The same repair on the routed database met the
# margin. Each endpoint still under the margin, in each mode, gets a delay
# buffer beside its pin, for up to ECO_HOLD_LEFTOVER_ROUNDS rounds. Output
# ports are only reported.
proc eco_hold_leftover { parasitics } {
  set inserted 0
  foreach mode $::env(ECO_MODES) {
    eco_read_mode $mode $parasitics
    set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
    if { $mode == "shift" } {
      set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
    }
    for { set round 1 } { $round <= $::env(ECO_HOLD_LEFTOVER_ROUNDS) } { incr round } {
      set paths [find_timing_paths -path_delay min -slack_max [expr { $::env(HOLD_SLACK_MARGIN) - 0.001 }] \
        -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if { [llength $paths] == 0 } { break }
      global_route -start_incremental
      foreach path $paths {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if { [string first / $name] < 0 } {
          puts [format "ECO leftover hold %s: output port %s at %.2f ps, left" $mode $name $slack]
          continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $::env(ECO_HOLD_LEFTOVER_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name hold_leftover_$inserted -net_name hold_leftover
        puts [format "ECO leftover hold %s round %d: %s at %.2f ps" $mode $round $name $slack]
        incr inserted
      }
      global_route -end_incremental
      eval $parasitics
    }
    puts "ECO leftover hold in mode $mode"
    report_worst_slack -min
  }
  utl::info FLW 990 "Inserted $inserted delay buffers at hold endpoints under the margin after the repair."
}
eco_hold_leftover { estimate_parasitics -global_routing }

global_route -start_incremental
eco_legalize $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt

read_flow_constraints $::env(CONSTRAINTS_SDC) { estimate_parasitics -global_routing }
set_propagated_clock [all_clocks]

# LAST SLEW ROUND
# Every net is routed globally now, the repairs' new nets too. Where a pin
# still misses its slew or capacitance limit on these parasitics, the
# repair runs once more on them, inside an incremental route, and only its
# new cells are legalized.
proc eco_electrical_count { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}
set electrical [eco_electrical_count]
utl::info FLW 978 "$electrical slew and capacitance violations on global-route parasitics after the repairs."
if { $electrical > 0 } {
  set before_last [eco_cells]
  global_route -start_incremental
  eco_repair_design
  eco_legalize $before_last
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 979 "[eco_electrical_count] slew and capacitance violations on global-route parasitics after the last round."
}
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
