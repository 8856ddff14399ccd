source $::env(SCAN_TCL)

# SCAN REORDER BY LEAF
# The chains are stitched at placement, before the clock tree exists. Once
# it is built, a shift path between two leaf nets carries the skew between
# them and needs hold buffers, so every chain is stitched again with the
# flops of one leaf net next to each other. Each chain keeps its flops, and
# a lockup latch still stands wherever it changes clock tree.

proc leaf_order { flops band } {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Leaf groups in a snake of bands by their centre, each group in a snake
  # of single rows
  set keyed {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    set row [expr { $y / $count / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x / $count : $x / $count }] $leaf]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set order {}
  foreach item $keyed {
    lappend order {*}[snake_order [dict get $leaves [lindex $item 2]] $row_height]
  }
  return $order
}

# Shift load on a net: a scan input or a lockup latch, also behind the
# buffers that repair put on the net. Returns the pin and its net.
proc shift_load { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" && [string match SDFH* [master_name $inst]] } {
      return [list $iterm $net]
    }
    if { $pin == "D" && [master_name $inst] == $::env(SCAN_LOCKUP_CELL) } {
      return [list $iterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      set found [shift_load [[output_pin [$iterm getInst]] getNet]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

# Entry net and flops of a chain in shift order, from its scan input port
proc chain_flops { in_port } {
  set flops {}
  set entry ""
  set net [port_net $in_port]
  while { 1 } {
    set found [shift_load $net]
    if { $found == "" } {
      return [list $entry $flops]
    }
    lassign $found iterm net
    if { $entry == "" } {
      set entry $net
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [master_name $inst]] } {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
}

# The scan output port gets a net and a buffer of its own. Its old net can
# also carry the functional loads of the flop that ended the chain before the
# reorder, and moving that net's driver gave those loads the new last flop
# (u_compress.stay_hit[4] in the partition read history[0][128] in place of
# history[1][46], which sign-off's equivalence and gate-level runs found).
proc port_from_chain { name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 917 "Port $name is missing."
  }
  set stem [regsub -all {[][]} $name _]
  $bterm disconnect
  set out_net [odb::dbNet_create $block ${stem}reordered]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)] ${stem}reorder_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc reorder_scan_chains { chains in_bus out_bus } {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)
  set band [expr { 5 * [$block getDbUnitsPerMicron] }]

  set entries {}
  set members {}
  for { set c 0 } { $c < $chains } { incr c } {
    lassign [chain_flops "$in_bus\[$c\]"] entry flops
    lappend entries $entry
    lappend members $flops
  }

  # Old lockup latches and shift connections
  foreach inst [$block getInsts] {
    if { [master_name $inst] == $::env(SCAN_LOCKUP_CELL) && [string match scan_lockup_* [$inst getName]] } {
      set output [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
    }
  }
  foreach chain $members {
    foreach flop $chain {
      [$flop findITerm SI] disconnect
    }
  }

  set lockups 0
  for { set c 0 } { $c < $chains } { incr c } {
    # One tree after the other, as at the first stitch
    set trees {}
    set tree_of {}
    foreach flop [lindex $members $c] {
      set root [clock_root [$flop findITerm CLK]]
      dict lappend trees $root $flop
      dict set tree_of [$flop getName] $root
    }
    set chain {}
    foreach root [lsort [dict keys $trees]] {
      lappend chain {*}[leaf_order [dict get $trees $root] $band]
    }
    set chain [end_off_first_stage $chain $first_stage_pattern]

    set net [lindex $entries $c]
    set previous ""
    set leaf_changes 0
    foreach flop $chain {
      set clock_net [[$flop findITerm CLK] getNet]
      if { $previous != "" && $clock_net != [[$previous findITerm CLK] getNet] } {
        incr leaf_changes
      }
      if { $previous != "" && [dict get $tree_of [$flop getName]] != [dict get $tree_of [$previous getName]] } {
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
      set net [[$flop findITerm QN] getNet]
      set previous $flop
    }
    port_from_chain "$out_bus\[$c\]" $net
    utl::info FLW 915 "Scan chain $c: [llength $chain] flops, $leaf_changes changes of leaf net."
  }

  # Buffers that served only the old shift connections
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![is_buffer $inst] } {
        continue
      }
      set output [[output_pin $inst] getNet]
      if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  utl::info FLW 916 "Reordered $chains scan chains by leaf net with $lockups lockup latches,\
    removed $removed idle buffers."
}
