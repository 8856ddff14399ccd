# ECO ON THE ROUTED DATABASE
# Mends on the routed database what the sign-off checks find on a routed
# layout, and routes the changed nets again. Reading 5_route.odb it
#   1. renames what the extracted parasitics cannot carry,
#   2. buffers every signal port that meets logic without a buffer,
#   3. repairs slew and capacitance,
#   4. repairs hold in each mode of ECO_MODES with that mode's SDC,
# then legalizes only new and resized cells, routes the nets whose pins
# changed and writes ECO_OUTPUT. Another database as ECO_INPUT gets step 4
# alone.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb 5_route.sdc
set edits [expr { $::env(ECO_INPUT) == "5_route" }]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Cells before the ECO keep their place: only the new and resized ones move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

if { $edits } {
  # 1. NAMES
  # A port buffer named after its port bit (scan_out[3]_buffer) is written to
  # the SPEF in a form that the timer cannot match. Registers keep their names,
  # which sign-off matches against synthesis.
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^[^.]*\[[0-9]+\]_buffer$} $name] } {
      $inst rename [string map {[ _ ] _} $name]
      incr renamed
    }
  }
  puts "ECO names: $renamed instances renamed"
}

# PARASITICS
# Extracted from the routed wires and read for each corner. New nets have
# none until they are routed; they are short (beside their pins).
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap

# Fillers are taken out so that new and resized cells find room, and the
# router records every net that changes from here on.
remove_fillers
global_route -start_incremental

# The mode's SDC is the one of ECO_SDC_FILES that ends in .MODE.sdc.
proc read_mode { mode } {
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
  read_parasitics $::spef
}

if { $edits } {
  # 2. PORT BUFFERS
  # Sign-off wants a buffer at each port that switches. Scan insertion added
  # ports after the flow buffered the others, and one chain input met its
  # first flop directly.
  proc is_buffer_master { master } {
    return [expr { [$master getType] == "CORE" && [string match BUF* [$master getName]] }]
  }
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
      if { [llength $iterms] == 1 && [llength $drivers] == 1 && [is_buffer_master [[[lindex $drivers 0] getInst] getMaster]] } { continue }
    } else {
      continue
    }
    set base [string map {[ _ ] _} $name]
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
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
    set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    puts "ECO port buffer: $name"
    incr buffered
  }
  puts "ECO port buffers: $buffered inserted"

  # 3. SLEW AND CAPACITANCE
  # On the flow's SDC, which leaves scan_en free, so that its tree is repaired
  # too.
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  repair_design -verbose
}

# 4. HOLD
# In each mode of ECO_MODES with its own SDC. The margin is the flow's, which also covers
# the few ps by which flat timing reads a block's hold worse than alone.
set margin [expr { $::env(HOLD_SLACK_MARGIN) }]
foreach mode $::env(ECO_MODES) {
  read_mode $mode
  if { [env_var_exists_and_non_empty ECO_HOLD_EXCLUDE] } {
    set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
  }
  puts "ECO hold in mode $mode"
  report_worst_slack -min
  repair_timing -hold -hold_margin $margin -verbose
  report_worst_slack -min
  report_worst_slack -max
}

# 5. PLACEMENT AND ROUTING
# Only cells that are new or changed their master move in legalization.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "ECO nets to route again: $changed"
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
