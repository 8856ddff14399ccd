# SETUP BY VT SWAP ON THE ROUTED DATABASE
# Cells on the worst setup paths of the main mode take the SLVT flavour of
# their own master. The flavours share footprint and pins, so no wire moves
# and the routed database needs no new routing. Hold in every mode of
# ECO_MODES must not get worse below zero, or every swap is undone.
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] mode_sdc.tcl]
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

proc rvt_master { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour] } { return "NULL" }
  if { [$master isSequential] } { return "NULL" }
  return [$::db findMaster ${base}_ASAP7_75t_R]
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
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "ECO VT: worst setup after [format %.2f $setup_after] ps with [llength $swapped] swaps"

# HOLD AT PARTITION PINS
# A hold miss at a partition's input is mended on its capture clock. The
# buffers and delay cells that drive only that partition's clock pin take
# their SLVT flavour, slowest first, which brings the pin's clock earlier
# without moving a wire. In top-route-13, global route read the scan_in
# entries into the partitions 53 ps better than the routed database, where
# u_port5/scan_in[2] missed shift hold by 38 ps behind a chain of delay
# cells on its scan_clk pin.
proc clock_branch { clock_pin } {
  set branch {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } { break }
    set drivers [lmap term [$net getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }]
    if { [llength $drivers] != 1 || [llength [$net getITerms]] != 2 } { break }
    set inst [[lindex $drivers 0] getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" || [[$inst getMaster] isSequential] } { break }
    lappend branch $inst
    set iterm $input
  }
  return $branch
}

proc partition_hold_misses { margin } {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if { [catch { get_cells -of_objects $endpoint } cell] || $cell == "" } { continue }
    if { [get_property $cell ref_name] != $::env(PARTITION_MASTER) } { continue }
    lappend misses [list $endpoint [get_property $path endpoint_clock_pin] [get_property $path slack]]
  }
  return $misses
}

set hold_swaps {}
set branch_swaps {}
set data_swaps {}
if { [env_var_exists_and_non_empty PARTITION_MASTER] && [env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN] } {
  set margin $::env(ECO_VT_HOLD_MARGIN)
  foreach mode $::env(ECO_MODES) {
    eco_read_mode $mode { read_parasitics $::spef }
    if { [env_var_exists_and_non_empty ECO_HOLD_EXCLUDE] } {
      set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
    }
    if { $mode == "shift" } {
      set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
    }
    foreach miss [partition_hold_misses $margin] {
      lassign $miss endpoint clock_pin slack
      set candidates {}
      foreach inst [clock_branch $clock_pin] {
        if { [slvt_master [$inst getMaster]] == "NULL" } { continue }
        set name [$inst getName]
        set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
        lappend candidates [list $inst $delay]
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
        if { $slack >= $margin } { break }
        set old [[$inst getMaster] getName]
        $inst swapMaster [slvt_master [$inst getMaster]]
        lappend branch_swaps [list $inst $old]
        puts [format "ECO VT hold: %s %s to %s for %s in %s, slack %.2f ps" [$inst getName] $old \
          [[$inst getMaster] getName] [get_full_name $endpoint] $mode $slack]
      }
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      puts [format "ECO VT hold: %s in %s at %.2f ps after the swaps on %s" [get_full_name $endpoint] $mode \
        $slack [get_full_name $clock_pin]]
    }

    # Any miss left, at a partition pin or not, takes the RVT flavour of the
    # cells on its data path, longest delay first. In top-route-13 sign-off
    # read the shift hold from haddr[6] into the AHB registers at -4.8 ps,
    # where this session, whose reference register for the input budgets
    # lies 7.9 ps later, read +3.1 ps.
    # The paths are read out before the first swap, since a new search
    # frees the ones that the last search returned.
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin -sort_by_slack] {
      set candidates {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # An output port ends a path too, and its instance is the top
        # itself, which has no master to swap (a crash in swapMaster on
        # top-route-16's scan_out paths).
        if { [get_property $pin direction] == "output" && $previous != "" && ![$pin is_top_level_port]
             && ![catch { get_cells -of_objects $pin } cell] && $cell != "" } {
          set inst [sta::sta_to_db_inst $cell]
          if { [rvt_master [$inst getMaster]] != "NULL" } {
            lappend candidates [list $inst [expr { $arrival - $previous }]]
          }
        }
        set previous $arrival
      }
      lappend misses [list [get_property $path endpoint] $candidates]
    }
    foreach miss $misses {
      lassign $miss endpoint candidates
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
        if { $slack >= $margin } { break }
        set old [[$inst getMaster] getName]
        $inst swapMaster [rvt_master [$inst getMaster]]
        lappend data_swaps [list $inst $old]
        puts [format "ECO VT hold: %s %s to %s for %s in %s, slack %.2f ps" [$inst getName] $old \
          [[$inst getMaster] getName] [get_full_name $endpoint] $mode $slack]
      }
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      puts [format "ECO VT hold: %s in %s at %.2f ps after the swaps on its data path" [get_full_name $endpoint] $mode $slack]
    }
  }

  # The data path swaps give back setup. If the main mode falls below the
  # setup margin, or below what it had, they are undone.
  setup_mode
  set setup_data [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if { $setup_data < min($setup_after, $::env(ECO_VT_SETUP_MARGIN)) } {
    puts "ECO VT hold: worst setup [format %.2f $setup_data] ps after [llength $data_swaps] data path swaps; undone"
    foreach swap [lreverse $data_swaps] {
      lassign $swap inst old
      $inst swapMaster [$db findMaster $old]
    }
    set data_swaps {}
    setup_mode
  }
  set hold_swaps [concat $branch_swaps $data_swaps]
  set setup_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "ECO VT hold: [llength $hold_swaps] swaps, worst setup [format %.2f $setup_hold] ps"
  if { $setup_hold < 0 && $setup_hold < $setup_after } {
    utl::error FLW 983 "Hold swaps at partition clock pins made setup worse below zero ([format %.2f $setup_hold] ps)."
  }
}

# SETUP BY LATER CAPTURE
# A setup miss that no SLVT swap mends takes a later capture clock where its
# flop sits on a short branch that clocks at most four flops. The branch's
# cells take the RVT flavour, from the flop upward, and then the flop its
# SLVT flavour, as long as each swap helps the path. Hold into every flop of
# the branch must keep ECO_VT_HOLD_MARGIN in every mode, or the swaps are
# undone. At global route of top-route-14, drain_ready reached
# u_drain.credit[1] through SLVT cells only, behind the two delay buffers
# of its useful skew.
proc late_branch { clock_pin } {
  set cells {}
  set flops {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } { break }
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { lappend driver $term } else { lappend sinks $term }
    }
    if { [llength $driver] != 1 || [llength $sinks] > 4 } { break }
    set clocked {}
    foreach term $sinks {
      set master [[$term getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] } { lappend clocked [[$term getInst] getName] }
    }
    if { [llength $clocked] + [expr { [llength $cells] > 0 }] != [llength $sinks] } { break }
    set inst [[lindex $driver 0] getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" || [[$inst getMaster] isSequential] } { break }
    lappend cells $inst
    set flops [lsort -unique [concat $flops $clocked]]
    set iterm $input
  }
  return [list $cells $flops]
}

proc flop_hold { name } {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -to $pins]
  if { [llength $paths] == 0 } { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

set late_swaps {}
if { [env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN] } {
  setup_mode
  set setup_late [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0 -sort_by_slack] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if { $clock_pin == "" } { continue }
    set flop [get_full_name [get_cells -of_objects $clock_pin]]
    set master [[sta::sta_to_db_inst [get_cells $flop]] getMaster]
    if { [$master isBlock] || ![$master isSequential] } { continue }
    if { ![dict exists $misses $flop] } {
      dict set misses $flop [list [get_full_name [get_property $path endpoint]] [get_full_name $clock_pin]]
    }
  }
  set flops {}
  set late_seen {}
  dict for {flop entry} $misses {
    lassign $entry endpoint clock_pin
    set own {}
    set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
    lassign [late_branch [get_pins $clock_pin]] branch clocked
    foreach inst $branch {
      if { [lsearch -exact $late_seen [$inst getName]] >= 0 } { break }
      if { $slack >= 0 } { break }
      if { [rvt_master [$inst getMaster]] == "NULL" } { continue }
      set old [[$inst getMaster] getName]
      $inst swapMaster [rvt_master [$inst getMaster]]
      set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
      if { $after <= $slack } {
        $inst swapMaster [$db findMaster $old]
        break
      }
      lappend own [list $inst $old]
      lappend late_seen [$inst getName]
      puts [format "ECO VT late: %s %s to %s for %s, slack %.2f to %.2f ps" [$inst getName] $old \
        [[$inst getMaster] getName] $endpoint $slack $after]
      set slack $after
    }
    # The flop itself takes its SLVT flavour last, for its shorter setup.
    set inst [sta::sta_to_db_inst [get_cells $flop]]
    if { $slack < 0 && [regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour] } {
      set old [[$inst getMaster] getName]
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if { $faster != "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) ${base}_ASAP7_75t_SL] < 0 } {
        $inst swapMaster $faster
        set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
        if { $after <= $slack } {
          $inst swapMaster [$db findMaster $old]
        } else {
          lappend own [list $inst $old]
          lappend clocked $flop
          puts [format "ECO VT late: %s %s to %s, slack %.2f to %.2f ps" $flop $old [$faster getName] $slack $after]
        }
      }
    }
    if { [llength $own] } {
      set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
      puts [format "ECO VT late: %s at %.2f ps after %d swaps" $endpoint $slack [llength $own]]
      lappend flops [list $flop $own $clocked]
    }
  }
  set undone {}
  foreach mode $::env(ECO_MODES) {
    eco_read_mode $mode { read_parasitics $::spef }
    if { [env_var_exists_and_non_empty ECO_HOLD_EXCLUDE] } {
      set_false_path -hold -from [get_ports $::env(ECO_HOLD_EXCLUDE)]
    }
    foreach entry $flops {
      lassign $entry flop own clocked
      if { $flop in $undone } { continue }
      set slack [tcl::mathfunc::min {*}[lmap name $clocked { flop_hold $name }]]
      if { $slack < $::env(ECO_VT_HOLD_MARGIN) } {
        puts [format "ECO VT late: hold into %s in %s at %.2f ps; its swaps undone" $flop $mode $slack]
        foreach swap [lreverse $own] {
          lassign $swap inst old
          $inst swapMaster [$db findMaster $old]
        }
        lappend undone $flop
      }
    }
  }
  foreach entry $flops {
    lassign $entry flop own clocked
    if { $flop ni $undone } { set late_swaps [concat $late_swaps $own] }
  }
  setup_mode
  set setup_final [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "ECO VT late: [llength $late_swaps] swaps, worst setup [format %.2f $setup_late] ps before and [format %.2f $setup_final] ps after"
  if { $setup_final < $setup_late } {
    foreach swap [lreverse $late_swaps] {
      lassign $swap inst old
      $inst swapMaster [$db findMaster $old]
    }
    puts "ECO VT late: setup got worse; undone"
    set late_swaps {}
  }
}
# CLOCK CELLS BY NAME
# Cells of ECO_VT_CLOCK_CELLS take their SLVT flavour outright. The top's
# late delay cells of the drain's beat credit (grt_clock.tcl) put its upper
# bits 44.9 ps after the port registers' mean trc_clk arrival at SS in
# top-route-18, over sign-off's port-register skew of 44.45 ps. SLVT takes
# about 6 ps off them, and the credit keeps over 40 ps of setup.
set clock_swaps {}
if { [env_var_exists_and_non_empty ECO_VT_CLOCK_CELLS] } {
  foreach inst [$block getInsts] {
    if { ![string match $::env(ECO_VT_CLOCK_CELLS) [$inst getName]] } { continue }
    set faster [slvt_master [$inst getMaster]]
    if { $faster == "NULL" } { continue }
    lappend clock_swaps [list $inst [[$inst getMaster] getName]]
    puts "ECO VT clock: [$inst getName] [[$inst getMaster] getName] to [$faster getName]"
    $inst swapMaster $faster
  }
  if { [llength $clock_swaps] == 0 } {
    utl::error FLW 991 "ECO_VT_CLOCK_CELLS ($::env(ECO_VT_CLOCK_CELLS)) matches no cell with an SLVT flavour."
  }
}

# HOLD
set hold_after [hold_by_mode]
puts "ECO VT: worst hold after, by mode: $hold_after"
set worse 0
dict for {mode value} $hold_after {
  if { $value < 0 && $value < [dict get $hold_before $mode] } { set worse 1 }
}
if { $worse } {
  foreach swap [lreverse [concat $swapped $hold_swaps $late_swaps $clock_swaps]] {
    lassign $swap inst old
    $inst swapMaster [$db findMaster $old]
  }
  utl::error FLW 977 "VT swaps made hold worse below zero ($hold_after against $hold_before); undone."
}
utl::info FLW 982 "Swapped [llength $swapped] cells to SLVT for setup, [llength $late_swaps] on capture branches for setup, [llength $hold_swaps] for hold and [llength $clock_swaps] clock cells by name on the routed database."
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
