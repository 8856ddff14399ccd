# SETUP BY VT SWAP ON THE ROUTED DATABASE
# Cells on the worst setup paths of the main mode take the SLVT flavour of
# their own master. The flavours share footprint and pins, so no wire moves
# and the routed database needs no new routing. Hold in every mode of
# ECO_MODES must not get worse below zero, or every swap is undone.
source [file join [file dirname [info script]] eco_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set db [ord::get_db]

set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst hold of each mode, the flow's exclusions applied
proc hold_by_mode { } {
  set result {}
  foreach mode $::env(ECO_MODES) {
    eco_read_mode $mode { read_parasitics $::spef }
    if { [env_var_exists_and_non_empty ECO_HOLD_EXCLUDE] } {
      set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
    }
    if { $mode == "shift" } {
      set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
      set_false_path -hold -to $enables
    }
    dict set result $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
  return $result
}

proc setup_mode { } {
  eco_read_mode [lindex $::env(ECO_MODES) 0] { read_parasitics $::spef }
  if { [env_var_exists_and_non_empty ECO_SETUP_EXCLUDE] } {
    set_false_path -setup -to [get_ports $::env(ECO_SETUP_EXCLUDE)]
  }
}

proc slvt_master { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour] } { return "NULL" }
  if { [$master isSequential] } { return "NULL" }
  set name ${base}_ASAP7_75t_SL
  if { [lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0 } { return "NULL" }
  return [$::db findMaster $name]
}

set hold_before [hold_by_mode]
puts "ECO VT: worst hold before, by mode: $hold_before"
setup_mode
puts "ECO VT: worst setup before [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# SWAPS
# On each path below the margin, the slowest cell that has an SLVT flavour
# is swapped, one at a time, until the path meets the margin.
set swapped {}
set margin $::env(ECO_VT_SETUP_MARGIN)
for { set round 0 } { $round < $::env(ECO_VT_MAX_SWAPS) } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } { break }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { $slack >= $margin } { break }
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] == "output" && $previous != "" } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set delay [expr { $arrival - $previous }]
      if { $inst != "NULL" && [slvt_master [$inst getMaster]] != "NULL" && $delay > $best_delay } {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if { $best == "" } {
    puts "ECO VT: no cell left to swap on the path to [get_full_name [get_property $path endpoint]] at [format %.2f $slack] ps"
    break
  }
  set old [[$best getMaster] getName]
  $best swapMaster [slvt_master [$best getMaster]]
  lappend swapped [list $best $old]
  puts [format "ECO VT: %s %s to %s (%.1f ps), path slack %.2f ps" [$best getName] $old \
    [[$best getMaster] getName] $best_delay $slack]
}
puts "ECO VT: worst setup after [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps with [llength $swapped] swaps"

# HOLD
set hold_after [hold_by_mode]
puts "ECO VT: worst hold after, by mode: $hold_after"
set worse 0
dict for {mode value} $hold_after {
  if { $value < 0 && $value < [dict get $hold_before $mode] } { set worse 1 }
}
if { $worse } {
  foreach swap [lreverse $swapped] {
    lassign $swap inst old
    $inst swapMaster [$db findMaster $old]
  }
  utl::error FLW 977 "VT swaps made hold worse below zero ($hold_after against $hold_before); undone."
}
utl::info FLW 978 "Swapped [llength $swapped] cells to SLVT on the routed database."
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
