# MODE CONSTRAINTS AS SIGN-OFF READS THEM
# A mode's SDC takes its port budgets from the register nearest the mean
# clock arrival (at_mean_arrival), measured while the SDC is read. Sign-off
# reads the SDC once the parasitics are annotated, and times the registers
# behind clock gates in shift mode as well. A session that reads the SDC
# first, or with scan_en held high at its port, measures another mean: on
# top-route-14's final database at SS in shift mode, the all-register mean
# is 513.8 ps with the parasitics read first (sign-off's figure, reference
# u_buffer.u_bank3.held_data[123]), 532.6 ps with scan_en at its port
# (1,393 ungated registers, reference u_drain.credit[2]) and 340.9 ps with
# no parasitics. The ECO sessions of top-route-14 so read the AHB inputs'
# shift hold 24.3 ps better than sign-off (+11.6 against -12.7 ps at
# hwdata[6]) and repaired none of its 18 misses.

# The timer drops the rising CLK to GCLK arc of an ICG whose SE is a
# constant, since the arc has no condition beside conditional ones. With
# scan_en held high at its port no rising edge passes a clock gate, and
# every gated register goes untimed, also for the mean. While the SDC is
# read, the constant on the port goes to the scan flops' SE pins instead.
proc read_sdc_scan_flops { sdc } {
  rename ::set_case_analysis ::mode_sdc_set_case_analysis
  proc ::set_case_analysis { value pins } {
    set scan_enable [get_ports -quiet scan_en]
    if { $value == 1 && $scan_enable != "" && $pins == $scan_enable } {
      set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
    }
    ::mode_sdc_set_case_analysis $value $pins
  }
  set failed [catch { read_sdc $sdc } message options]
  rename ::set_case_analysis ""
  rename ::mode_sdc_set_case_analysis ::set_case_analysis
  if { $failed } {
    return -options $options $message
  }
}

# A session's constraints, read afresh: the parasitics command annotates the
# nets before the SDC, for the mean, and again after it, since a load that
# the SDC sets is timed wrongly until the parasitics are annotated again.
# sta::clear_sta drops the parasitics with the constraints.
proc read_flow_constraints { sdc parasitics } {
  sta::clear_sta
  # The port budgets' helper remembers which ports it gave a reference pin,
  # and those delays went with the old constraints.
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  array unset ::clock_arrival::chosen
  eval $parasitics
  read_sdc_scan_flops $sdc
  eval $parasitics
  if { [array exists ::clock_arrival::chosen] } {
    puts "Port budgets of [file tail $sdc] from [join [lsort [array names ::clock_arrival::chosen]] {, }]"
  }
}

# The mode's SDC is the one of ECO_SDC_FILES that ends in .MODE.sdc. This
# replaces the eco_read_mode of eco_steps.tcl in the scripts that source
# this file after it: the top's repairs at global route and on the routed
# database. The partition's ECO still reads its SDC the older way, since
# port-eco-7 was built and signed off so, with 28 ps of hold uncertainty at
# the crossing whose miss the older mean hid (ECO_SHIFT_HOLD_PINS).
proc eco_read_mode { mode parasitics } {
  set sdc [lsearch -inline -glob $::env(ECO_SDC_FILES) *.$mode.sdc]
  if { $sdc == "" } { error "ECO: no SDC for mode $mode in ECO_SDC_FILES" }
  read_flow_constraints $sdc $parasitics
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  # Flat timing takes some output budgets in shift from the hierarchy's
  # mean, later than the top's own. A level can repair the hold of those
  # ports to ECO_SHIFT_OUTPUT_HOLD (ps) after the SDC's reference clock.
  if { $mode == "shift" && [env_var_exists_and_non_empty ECO_SHIFT_OUTPUT_HOLD] } {
    set ports [get_ports $::env(ECO_SHIFT_OUTPUT_HOLD_PORTS)]
    set_output_delay {*}[at_mean_arrival [lindex $::env(SHIFT_CLOCKS) 0]] \
      -min [expr { -$::env(ECO_SHIFT_OUTPUT_HOLD) }] $ports
    puts "ECO mode shift: hold of [llength $ports] outputs to $::env(ECO_SHIFT_OUTPUT_HOLD) ps after the reference"
  }
}
