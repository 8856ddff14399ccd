# openroad takes no arguments, so the inputs come from the environment:
# HOLD_REPORT_DESIGN (.odb, or .def read with HOLD_REPORT_LEFS),
# HOLD_REPORT_LIBS, HOLD_REPORT_SPEF (empty for none), HOLD_REPORT_SDC,
# HOLD_REPORT_CORNER, and HOLD_REPORT_TABLE for the output.
source [file join [file dirname [info script]] .. flow common scan.tcl]

set corner $::env(HOLD_REPORT_CORNER)
set table_file $::env(HOLD_REPORT_TABLE)
file delete $table_file
foreach name {HOLD_REPORT_DESIGN HOLD_REPORT_SDC} {
  if { ![file isfile $::env($name)] } {
    error "hold report: missing $::env($name)"
  }
}

# LOAD
foreach lib $::env(HOLD_REPORT_LIBS) {
  read_liberty $lib
}
set design $::env(HOLD_REPORT_DESIGN)
if { [file extension $design] == ".def" } {
  foreach lef $::env(HOLD_REPORT_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set spef $::env(HOLD_REPORT_SPEF)
if { $spef != "" } {
  if { ![file isfile $spef] } {
    error "hold report: missing $spef"
  }
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_REPORT_SDC)

# The timer drops the rising CLK to GCLK arc of an ICG whose SE is a
# constant, because the arc has no condition beside conditional ones. With
# scan_en held high at its port, no rising edge passes a clock gate in shift,
# and every gated flop goes untimed. The constant is moved from the port to
# the scan flops' SE pins.
set scan_enable [get_ports -quiet scan_en]
if { $scan_enable != "" } {
  unset_case_analysis $scan_enable
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

set table [open $table_file.part w]
puts $table [join [list corner $corner [file tail $design] [expr { $spef == "" ? "none" : [file tail $spef] }] \
  [file tail $::env(HOLD_REPORT_SDC)]] \t]

report_worst_slack -min
report_worst_slack -max

# Scan flops that see no rising clock edge are untimed, and the report
# cannot vouch for them.
set untimed 0
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
foreach pin [get_pins -of_objects $scan_flops -filter "name == CLK"] {
  if { ![string is double -strict [get_property $pin arrival_max_rise]] } {
    incr untimed
  }
}
puts $table [join [list clocking [llength $scan_flops] $untimed] \t]

# HOLD BUFFER AREA
# Standard cells are the CORE masters and tie cells. Macros, partitions,
# taps, fill and decaps are left out of the base.
proc is_standard_cell { master } {
  return [expr { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
    && ![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]] }]
}

# Hold repair names its buffers holdN. HB cells serve hold alone, so they
# count under any name.
proc is_hold_name { inst } {
  return [regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]
}

proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set hold_unnamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_standard_cell $master] } {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr { $cell_area + $area }]
  if { [is_hold_name $inst] || [string match HB* [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters [$master getName]
    if { ![is_hold_name $inst] } {
      incr hold_unnamed
    }
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set mix [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] { list $name $count }] ", "]
append mix " ($hold_unnamed HB cells not named holdN)"
puts $table [join [list area $cell_area $hold_area $hold_count $mix] \t]

# CLOCK TREES
# A register's tree is named after its functional clock: the port or
# partition where its clock pin's tree starts, seen through the clock mux's
# functional input (A1 of the AO22).
proc tree_of { inst } {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    return [$inst getName]
  }
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" } {
    return ""
  }
  set root [clock_root $clock]
  set mux [[ord::get_db_block] findInst $root]
  if { $mux != "NULL" && [$mux findITerm A1] != "NULL" } {
    set root [clock_root [$mux findITerm A1]]
  }
  return $root
}

# The element that feeds a scan input, past buffers and hold buffers: an
# instance pin, or {} for a port or a constant.
proc scan_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return ""
    }
    set driver [signal_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [master_name $inst]] } {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
}

proc is_lockup { inst } {
  return [expr { [string match DLL* [master_name $inst]] || [string match *lockup* [$inst getName]] }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack at a pin in ps, or "unconstrained"
proc slack { pin_name side } {
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    return "missing"
  }
  set value [get_property $pin slack_$side]
  if { ![string is double -strict $value] || abs($value) > 1e29 } {
    return "unconstrained"
  }
  return [format %.1f $value]
}

proc worst { args } {
  set numbers [lmap value $args { expr { [string is double -strict $value] ? $value : [continue] } }]
  if { [llength $numbers] != [llength $args] } {
    return [lindex [lmap value $args { expr { [string is double -strict $value] ? [continue] : $value } }] 0]
  }
  return [tcl::mathfunc::min {*}$numbers]
}

# SCAN CROSSINGS
# Each capture point is a scan flop's SI, a lockup latch's D or a
# partition's scan input. A crossing runs from the register that launches
# into it, through a lockup latch if there is one, to the register that
# captures on another tree. Its slack is the worst of its segments.
set crossings 0
foreach inst [$block getInsts] {
  set master [master_name $inst]
  set captures {}
  if { [string match SDFH* $master] } {
    set captures [list [$inst findITerm SI]]
  } elseif { [[$inst getMaster] getType] == "BLOCK" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [string match scan_in* [[$iterm getMTerm] getName]] } {
        lappend captures $iterm
      }
    }
  }
  foreach capture $captures {
    set segments [list [pin_name $capture]]
    set source [scan_source $capture]
    if { $source == "" } {
      continue
    }
    set lockup ""
    if { [is_lockup [$source getInst]] } {
      set lockup [$source getInst]
      lappend segments [pin_name [$lockup findITerm D]]
      set source [scan_source [$lockup findITerm D]]
      if { $source == "" } {
        continue
      }
    }
    set launch [$source getInst]
    set launch_tree [tree_of $launch]
    set capture_tree [tree_of $inst]
    if { $lockup == "" && $launch_tree == $capture_tree } {
      continue
    }
    set holds [lmap pin $segments { slack $pin min }]
    set hold [worst {*}$holds]
    set setup [worst {*}[lmap pin $segments { slack $pin max }]]
    set hold_pin [lindex $segments [lsearch -exact $holds $hold]]
    puts $table [join [list crossing [pin_name $source] [expr { $lockup == "" ? "-" : [$lockup getName] }] \
      [pin_name $capture] $launch_tree $capture_tree $hold $setup $hold_pin] \t]
    incr crossings
  }
}

# SRAM INPUTS
# Every input pin of each SRAM but its clock, the worst pin by hold
foreach inst [$block getInsts] {
  if { ![string match fakeram* [master_name $inst]] } {
    continue
  }
  set holds {}
  set setups {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set name [pin_name $iterm]
    dict set holds $name [slack $name min]
    dict set setups $name [slack $name max]
  }
  set hold [worst {*}[dict values $holds]]
  set pin [lindex [dict keys [dict filter $holds value $hold]] 0]
  puts $table [join [list sram [$inst getName] $pin $hold [worst {*}[dict values $setups]]] \t]
}

puts $table [join [list end $crossings] \t]
close $table
file rename -force $table_file.part $table_file
