# ECO STEPS
# Shared by the repair at global route and the ECO on the routed database.

proc is_buffer_master { master } {
  return [expr { [$master getType] == "CORE" && [string match BUF* [$master getName]] }]
}

# A port buffer named after its port bit (scan_out[3]_buffer) is written to
# the SPEF in a form that the timer cannot match. Registers keep their names,
# which sign-off matches against synthesis.
proc eco_rename { } {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [regexp {^[^.]*\[[0-9]+\]_buffer$} $name] } {
      $inst rename [string map {[ _ ] _} $name]
      incr renamed
    }
  }
  puts "ECO names: $renamed instances renamed"
}

# Sign-off wants a buffer at each port that switches. Scan insertion added
# ports after the flow buffered the others, and one chain input met its
# first flop directly.
# With method rsz the resizer inserts them, which keeps the estimator's
# global-route parasitics up to date.
proc eco_port_buffers { { method odb } } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
  set core [$block getCoreArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
    set name [$bterm getName]
    if { [string match *clk* $name] } { continue }
    set iterms [$net getITerms]
    if { [llength $iterms] == 0 } { continue }
    if { [$bterm getIoType] == "INPUT" } {
      if { [llength $iterms] == 1 && [is_buffer_master [[[lindex $iterms 0] getInst] getMaster]] } { continue }
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      set drivers [lmap iterm $iterms { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
      if { [llength $iterms] == 1 && [llength $drivers] == 1
           && [is_buffer_master [[[lindex $drivers 0] getInst] getMaster]] } { continue }
    } else {
      continue
    }
    set base [string map {[ _ ] _} $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
    set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
    if { $method == "rsz" } {
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set load_pins {}
      if { [$bterm getIoType] == "OUTPUT" } {
        set load_pins [list -load_pins [get_ports $name]]
      }
      insert_buffer -buffer_cell [$buffer_master getName] -net [get_nets [$net getName]] {*}$load_pins \
        -location $location -buffer_name ${base}_port_buffer -net_name ${base}_port_net
      puts "ECO port buffer: $name"
      incr buffered
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
    set inner [odb::dbNet_create $block ${base}_port_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if { [$bterm getIoType] == "INPUT" } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO port buffer: $name"
    incr buffered
  }
  puts "ECO port buffers: $buffered inserted"
}

# The mode's SDC is the one of ECO_SDC_FILES that ends in .MODE.sdc, and
# parasitics is the command that annotates the nets afterwards.
proc eco_read_mode { mode parasitics } {
  set sdc [lsearch -inline -glob $::env(ECO_SDC_FILES) *.$mode.sdc]
  if { $sdc == "" } { error "ECO: no SDC for mode $mode in ECO_SDC_FILES" }
  sta::clear_sta
  # The port budgets' helper remembers which ports it gave a reference pin,
  # and those delays went with the old constraints.
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  read_sdc $sdc
  # A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which
  # would leave every gated register untimed in shift. The constant moves
  # from the scan enable port to the scan flops' own SE pins.
  if { $mode == "shift" } {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  }
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  eval $parasitics
}

# Hold in each mode of ECO_MODES. The margin is the flow's, which also covers
# the few ps by which flat timing reads a block's hold worse than alone.
proc eco_hold { parasitics } {
  foreach mode $::env(ECO_MODES) {
    eco_read_mode $mode $parasitics
    if { [env_var_exists_and_non_empty ECO_HOLD_EXCLUDE] } {
      set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
    }
    # With SE high a clock gate passes every edge whatever its enable holds,
    # and hold buffers there would only slow the functional enables.
    if { $mode == "shift" } {
      set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
    }
    # A level can ask for more hold at some capture flops in shift mode: the
    # uncertainty in ps at their clock pins replaces the clock's own.
    if { $mode == "shift" && [env_var_exists_and_non_empty ECO_SHIFT_HOLD_PINS] } {
      set_clock_uncertainty -hold $::env(ECO_SHIFT_HOLD_UNCERTAINTY) [get_pins $::env(ECO_SHIFT_HOLD_PINS)]
    }
    puts "ECO hold in mode $mode"
    report_worst_slack -min
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    report_worst_slack -min
    report_worst_slack -max
  }
}

# Names and masters of the cells before the ECO
proc eco_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Only cells that are new or changed their master move in legalization.
proc eco_legalize { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
