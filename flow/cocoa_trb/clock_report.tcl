source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set corner $::env(CORNERS)
set_propagated_clock [all_clocks]
if { [string match 6_* $::env(REPORT_STAGE)] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# Latest rising arrival of a clock at a pin, in ps
proc clock_arrival { pin clock } {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival] } {
    return $arrival
  }
  return ""
}

proc window { label values } {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  puts [format "%-34s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
    [lindex $values 0] [expr { $sum / [llength $values] }] [lindex $values end]]
}

# TOP SINKS
set block [ord::get_db_block]
set registers {}
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(SDFH|DFF|DLL)} $master] } {
    set arrival [clock_arrival [sta::find_pin [$inst getName]/CLK] trc_clk]
    if { $arrival != "" } {
      lappend registers $arrival
    }
  } elseif { $master == "fakeram_256x64" } {
    lappend srams [clock_arrival [sta::find_pin [$inst getName]/clk] trc_clk]
  } elseif { $master == "trb_port" } {
    lappend partitions [clock_arrival [sta::find_pin [$inst getName]/trc_clk] trc_clk]
  }
}

# PARTITION FLOPS
# The partition's own trc_clk insertion, first and last flop, at this corner
lassign [dict get $::env(PARTITION_TRACE_LATENCY) $corner] first last
set partition_flops {}
foreach arrival $partitions {
  lappend partition_flops [expr { $arrival + $first }] [expr { $arrival + $last }]
}

puts "trc_clk insertion at $corner, $::env(REPORT_STAGE), partition insertion $first to $last ps"
window "top registers and latches" $registers
window "SRAM clock pins" $srams
window "partition trc_clk pins" $partitions
window "partition flops, first and last" $partition_flops
set all [lsort -real [concat $registers $srams $partition_flops]]
puts [format "insertion %.1f ps, skew across the hierarchy %.1f ps" [lindex $all end] \
  [expr { [lindex $all end] - [lindex $all 0] }]]
# TRUNK SEGMENTS
# Latest arrival at the output of each stage of the designed trunk
proc stage_window { label pattern } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set arrival [clock_arrival [sta::find_pin [$inst getName]/Y] trc_clk]
      if { $arrival != "" } {
        lappend arrivals $arrival
      }
    }
  }
  if { $arrivals != {} } {
    window $label $arrivals
  }
}
stage_window "trace clock mux" u_trace_clock_mux.u_mux
stage_window "trunk buffers" clock_trunk_*
stage_window "first split" clock_split_1_*
stage_window "second split" clock_split_2_*
stage_window "taps" clock_tap_*
report_clock_latency -clock trc_clk -digits 1
