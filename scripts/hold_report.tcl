# openroad takes no arguments, so the inputs come from the environment:
# HOLD_REPORT_DESIGN (.odb, or .def read with HOLD_REPORT_LEFS),
# HOLD_REPORT_LIBS, HOLD_REPORT_SPEF (empty for none), HOLD_REPORT_SDC,
# HOLD_REPORT_MODE (shift or func), HOLD_REPORT_CORNER, and
# HOLD_REPORT_TABLE for the output.
source [file join [file dirname [info script]] .. flow common scan.tcl]

set corner $::env(HOLD_REPORT_CORNER)
set mode $::env(HOLD_REPORT_MODE)
set table_file $::env(HOLD_REPORT_TABLE)
file delete $table_file
if { $mode ni {shift func} } {
  error "hold report: mode $mode is neither shift nor func"
}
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

# With scan_en held high at its port, no rising edge passes a clock gate in
# shift, and every gated flop would go untimed, also while the SDC takes the
# mean clock arrival for its port budgets: the constant goes to the scan
# flops' SE pins while the SDC is read (mode_sdc.tcl).
source [file join [file dirname [info script]] .. flow common mode_sdc.tcl]
read_sdc_scan_flops $::env(HOLD_REPORT_SDC)

set table [open $table_file.part w]
puts $table [join [list corner $corner $mode [file tail $design] [expr { $spef == "" ? "none" : [file tail $spef] }] \
  [file tail $::env(HOLD_REPORT_SDC)]] \t]
set rows 0
proc row { args } {
  puts $::table [join $args \t]
  incr ::rows
}

report_worst_slack -min
report_worst_slack -max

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

# HOLD BUFFER AREA
# Standard cells are the CORE masters and tie cells. Macros, partitions,
# taps, fill and decaps are left out of the base.
proc is_standard_cell { master } {
  return [expr { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
    && ![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]] }]
}

# Hold repair names its buffers holdN at both levels, and the top's leftover
# step at global route hold_leftover_N (grt_eco.tcl), whatever the master.
# HB cells serve hold alone, so they count under any name.
proc hold_kind { inst } {
  set name [lindex [split [$inst getName] /] end]
  if { [regexp {^hold\d+$} $name] } {
    return repair
  }
  if { [regexp {^hold_leftover_\d+$} $name] } {
    return leftover
  }
  if { [string match HB* [[$inst getMaster] getName]] } {
    return other
  }
  return ""
}

proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# CLOCK TREES
# A cell's tree is named after its functional clock: the port where its
# clock pin's tree starts, seen through the clock mux's functional input
# (A1 of the AO22). A partition pin's tree is the partition's clock pin that
# times it in its Liberty view and carries a clock in this mode.
proc cell_tree { inst } {
  set root [clock_root [$inst findITerm CLK]]
  set mux [[ord::get_db_block] findInst $root]
  if { $mux != "NULL" && [$mux findITerm A1] != "NULL" } {
    set root [clock_root [$mux findITerm A1]]
  }
  return [expr { $root == "" ? "unclocked" : $root }]
}

proc partition_tree { pin_name } {
  set clock_pins {}
  foreach edge [get_timing_edges -to [get_pins $pin_name]] {
    set from [get_property $edge from_pin]
    if { [llength [get_property $from clocks]] } {
      lappend clock_pins [get_full_name $from]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  return [expr { [llength $clock_pins] == 1 ? [lindex $clock_pins 0] : "unclocked" }]
}

# SCAN CHAINS
# Each chain is walked back from its scan_out port, past buffers and hold
# buffers, through scan flops (QN to SI), lockup latches (Q to D) and
# partitions (scan_out[k] back to the same partition's scan_in[k]), to a
# scan_in port. A stage is {kind name capture_pin launch_pin capture_tree
# launch_tree}.
proc chain_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  set driver [signal_driver $net]
  if { $driver != "" && [regexp {^(BUF|HB)} [master_name [$driver getInst]]] } {
    set input [[$driver getInst] findITerm A]
    return [expr { [$input getNet] == "NULL" ? "" : [chain_driver [$input getNet]] }]
  }
  return [expr { $driver == "" ? "" : [list pin $driver] }]
}

proc walk_chain { out_port } {
  set stages {}
  set net [[[ord::get_db_block] findBTerm $out_port] getNet]
  set visited {}
  while { 1 } {
    if { $net == "NULL" } {
      return [list "broken: unconnected net" $stages]
    }
    set source [chain_driver $net]
    if { $source == "" } {
      return [list "broken: no driver on [$net getName]" $stages]
    }
    lassign $source kind driver
    if { $kind == "port" } {
      if { ![string match scan_in* $driver] } {
        return [list "broken: driven by port $driver" $stages]
      }
      set stages [linsert $stages 0 [list port $driver {} $driver {} port]]
      return [list ok $stages]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if { [dict exists $visited [$inst getName]/$pin] } {
      return [list "broken: loop at [pin_name $driver]" $stages]
    }
    dict set visited [$inst getName]/$pin 1
    set master [master_name $inst]
    if { [string match SDFH* $master] && $pin == "QN" } {
      set tree [cell_tree $inst]
      set capture [$inst findITerm SI]
      set stages [linsert $stages 0 [list flop [$inst getName] [pin_name $capture] [pin_name $driver] $tree $tree]]
    } elseif { [string match DLL* $master] && $pin == "Q" } {
      set tree [cell_tree $inst]
      set capture [$inst findITerm D]
      set stages [linsert $stages 0 [list lockup [$inst getName] [pin_name $capture] [pin_name $driver] $tree $tree]]
    } elseif { [[$inst getMaster] getType] == "BLOCK" && [regexp {^scan_out\[(\d+)\]$} $pin -> bit] } {
      set capture [$inst findITerm "scan_in\[$bit\]"]
      if { $capture == "NULL" } {
        return [list "broken: [$inst getName] has no scan_in\[$bit\]" $stages]
      }
      set stages [linsert $stages 0 [list partition [$inst getName] [pin_name $capture] [pin_name $driver] \
        [partition_tree [pin_name $capture]] [partition_tree [pin_name $driver]]]]
    } else {
      return [list "broken: driven by [pin_name $driver] ($master)" $stages]
    }
    set net [$capture getNet]
  }
}

# SRAM INPUTS
# Functional mode only: every connected input pin of each SRAM but its
# clock, and the worst of them by hold
if { $mode == "func" } {
  foreach inst [$block getInsts] {
    if { ![string match fakeram* [master_name $inst]] } {
      continue
    }
    set holds {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "clk" } {
        continue
      }
      set name [pin_name $iterm]
      dict set holds $name [slack $name min]
    }
    set hold [worst {*}[dict values $holds]]
    set pin [lindex [dict keys [dict filter $holds value $hold]] 0]
    row sram [$inst getName] [dict size $holds] $pin $hold
  }
}

# SHIFT MODE
if { $mode == "shift" } {
  # Scan flops that see no rising clock edge are untimed, and the report
  # cannot vouch for them.
  set untimed 0
  set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
  foreach pin [get_pins -of_objects $scan_flops -filter "name == CLK"] {
    if { ![string is double -strict [get_property $pin arrival_max_rise]] } {
      incr untimed
    }
  }
  row clocking [llength $scan_flops] $untimed

  # Worst hold of any endpoint, for comparison with the sign-off
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if { $path == "" } {
    row worst_hold - unconstrained
  } else {
    row worst_hold [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]
  }

  # Hold buffer area
  set cell_area 0.0
  set hold_area 0.0
  set hold_masters {}
  set hold_kinds {repair 0 leftover 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_standard_cell $master] } {
      continue
    }
    set area [area_um2 $master]
    set cell_area [expr { $cell_area + $area }]
    set kind [hold_kind $inst]
    if { $kind != "" } {
      set hold_area [expr { $hold_area + $area }]
      dict incr hold_masters [$master getName]
      dict incr hold_kinds $kind
    }
  }
  set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
  set mix [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] { list $name $count }] ", "]
  set names [format "%d holdN, %d hold_leftover_N, %d HB cells under other names" {*}[dict values $hold_kinds]]
  set mix [expr { $hold_count ? "$mix ($names)" : "none" }]
  row area $cell_area $hold_area $hold_count $mix

  # Chains and partitions
  set out_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue] }
  }]]
  set partitions [llength [lmap inst [$block getInsts] {
    expr { [[$inst getMaster] getType] == "BLOCK" && [$inst findITerm "scan_in\[0\]"] != "NULL" ? $inst : [continue] }
  }]]
  row partitions $partitions

  # Scan crossings
  # Every pair of registers next to each other on a chain, with a lockup latch
  # between them or none, is a crossing when it has a latch, when its trees
  # differ, or when a partition pin stands at either end (the chain leaves or
  # enters a partition). A chain's entry from its scan_in port straight into a
  # flop of this level is no crossing. The slack is the worst of the segments
  # (into the latch and out of it).
  foreach out_port $out_ports {
    lassign [walk_chain $out_port] status stages
    set counts {flop 0 lockup 0 partition 0}
    foreach stage $stages {
      dict incr counts [lindex $stage 0]
    }
    row chain $out_port [expr { [lindex $stages 0 0] == "port" ? [lindex $stages 0 1] : "-" }] \
      [dict get $counts flop] [dict get $counts lockup] [dict get $counts partition] $status

    set previous {}
    set lockup {}
    foreach stage $stages {
      lassign $stage kind name capture_pin launch_pin capture_tree launch_tree
      if { $kind == "lockup" } {
        set lockup $stage
        continue
      }
      if { $previous != "" } {
        set from_kind [lindex $previous 0]
        set from_tree [lindex $previous 5]
        if { $from_kind == "port" && $kind == "partition" } {
          set class entry
        } elseif { $from_kind == "port" && $lockup == "" } {
          set class ""
        } elseif { $from_kind == "partition" && $kind == "partition" } {
          set class through
        } elseif { $from_kind == "partition" } {
          set class partition_top
        } elseif { $kind == "partition" } {
          set class top_partition
        } elseif { $lockup != "" || $from_tree != $capture_tree } {
          set class tree
        } else {
          set class ""
        }
        if { $class != "" } {
          if { $lockup != "" } {
            set reason lockup
          } elseif { $from_kind == "port" } {
            set reason port
          } elseif { $from_tree == $capture_tree } {
            set reason same_tree
          } else {
            set reason timing
          }
          set segments [list $capture_pin]
          if { $lockup != "" } {
            set segments [linsert $segments 0 [lindex $lockup 2]]
          }
          set holds [lmap pin $segments { slack $pin min }]
          set hold [worst {*}$holds]
          set setup [worst {*}[lmap pin $segments { slack $pin max }]]
          set hold_pin [lindex $segments [lsearch -exact $holds $hold]]
          row crossing $class [lindex $previous 3] $from_tree \
            [expr { $lockup == "" ? "-" : [lindex $lockup 1] }] [expr { $lockup == "" ? "-" : [lindex $lockup 4] }] \
            $capture_pin $capture_tree $reason $hold $setup $hold_pin
          }
      }
      set previous $stage
      set lockup {}
    }
  }
}

puts $table [join [list end $rows] \t]
close $table
file rename -force $table_file.part $table_file
