proc signal_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_buffer { inst } {
  return [string match BUF* [master_name $inst]]
}

proc is_tie { inst } {
  return [string match TIE* [master_name $inst]]
}

# Name of the port or cell where a clock pin's tree starts: buffers and
# clock gates are passed, the clock mux is a root of its own.
proc clock_root { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [signal_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [master_name $inst]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

proc remove_idle_ties { } {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_tie $inst] } {
      continue
    }
    set output [output_pin $inst]
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN,
# so the logic is unchanged. The reset synchronizers' asynchronous flops have
# no scan twin and stay as they are.
proc swap_scan_flops { scan_enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $scan_enable_port]

  set swapped 0
  foreach inst [$block getInsts] {
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [master_name $inst] -> size vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates inferred in synthesis have SE tied low.
  set gates 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [master_name $inst]] } {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if { $net != "NULL" && $net == $scan_enable } {
      continue
    }
    if { $net != "NULL" } {
      set driver [signal_driver $net]
      if { $driver == "" || ![is_tie [$driver getInst]] } {
        continue
      }
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
  }

  set ties [remove_idle_ties]
  utl::info FLW 911 "Swapped $swapped flops for scan flops, joined $gates clock gates to\
    $scan_enable_port, removed $ties tie cells."
}

# SCAN STITCH
proc snake_order { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop of another kind moves to the end.
proc end_off_first_stage { chain pattern } {
  set last [lindex $chain end]
  if { ![string match $pattern [$last getName]] } {
    return $chain
  }
  for { set i [expr { [llength $chain] - 2 }] } { $i >= 0 } { incr i -1 } {
    set flop [lindex $chain $i]
    if { ![string match $pattern [$flop getName]] } {
      return [concat [lreplace $chain $i $i] [list $flop]]
    }
  }
  utl::error FLW 912 "Every flop of a scan chain is a synchronizer's first stage."
}

proc drive_port { name net } {
  set block [ord::get_db_block]
  set out_net [port_net $name]
  set driver [signal_driver $out_net]

  # A buffer already on the port is fed from the chain.
  set entry ""
  while { $driver != "" && [is_buffer [$driver getInst]] } {
    set entry [[$driver getInst] findITerm A]
    set driver [signal_driver [$entry getNet]]
  }
  if { $entry != "" } {
    $entry disconnect
    $entry connect $net
    return
  }

  if { $driver != "" } {
    $driver disconnect
  }
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  # The buffer goes beside its pin, and detailed placement legalizes it.
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains { chains in_bus out_bus } {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)

  # Flops by clock tree
  set trees {}
  set tree_of {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [master_name $inst]] } {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend trees $root $inst
    dict set tree_of [$inst getName] $root
  }

  # One tree after the other, each in a snake of 5 um bands from the south
  # edge, so that at most one chain changes tree.
  set band [expr { 5 * [$block getDbUnitsPerMicron] }]
  set sequence {}
  foreach root [lsort [dict keys $trees]] {
    lappend sequence {*}[snake_order [dict get $trees $root] $band]
  }

  set total [llength $sequence]
  set lockups 0
  for { set c 0 } { $c < $chains } { incr c } {
    set chain [lrange $sequence [expr { $c * $total / $chains }] \
      [expr { ($c + 1) * $total / $chains - 1 }]]
    set chain [end_off_first_stage $chain $first_stage_pattern]

    set net [port_net "$in_bus\[$c\]"]
    set previous ""
    foreach flop $chain {
      set tree [dict get $tree_of [$flop getName]]
      if { $previous != "" && $tree != [dict get $tree_of [$previous getName]] } {
        # Lockup latch on the launching flop's clock, open while it is low
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_${c}_$lockups]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_${c}_${lockups}_q]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block [$flop getName]_qn]
      }
      set net [$output getNet]
      set previous $flop
    }
    drive_port "$out_bus\[$c\]" $net
    utl::info FLW 913 "Scan chain $c: [llength $chain] flops, from $in_bus\[$c\] to $out_bus\[$c\]."
  }

  set ties [remove_idle_ties]
  utl::info FLW 914 "Stitched $total flops in $chains chains with $lockups lockup latches,\
    removed $ties tie cells."
}
