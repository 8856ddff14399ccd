# The RTL wires the partition's last chain output straight to scan_out[c].
proc partition_output { port_name } {
  set net [port_net $port_name]
  set driver [signal_driver $net]
  while { $driver != "" && [is_buffer [$driver getInst]] } {
    set driver [signal_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver == "" || [master_name [$driver getInst]] != "trb_port" } {
    utl::error FLW 940 "$port_name is not driven by a partition's chain output."
  }
  return $driver
}

# Flops split into equal groups along one axis
proc split_by { flops groups axis } {
  set keyed [lmap flop $flops { list [lindex [$flop getLocation] $axis] $flop }]
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set result {}
  for { set g 0 } { $g < $groups } { incr g } {
    set first [expr { $g * $total / $groups }]
    set last [expr { ($g + 1) * $total / $groups - 1 }]
    lappend result [lmap item [lrange $keyed $first $last] { lindex $item 1 }]
  }
  return $result
}

proc add_lockup { net clock_net name location } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

proc stitch_top_segments { out_bus } {
  set block [ord::get_db_block]
  set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)

  set flops {}
  set tree_of {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [master_name $inst]] } {
      lappend flops $inst
      dict set tree_of [$inst getName] [clock_root [$inst findITerm CLK]]
    }
  }

  # Sixteen equal segments, each from the part of the die next to its
  # partition: four columns west to east, each split into a north and a south
  # half, then into two. Chains 2N and 2N+1 belong to u_portN.
  set band [expr { 5 * [$block getDbUnitsPerMicron] }]
  set chains [dict create]
  set column 0
  foreach column_flops [split_by $flops 4 0] {
    lassign [split_by $column_flops 2 1] south north
    foreach {port half} [list $column $north [expr { $column + 4 }] $south] {
      lassign [split_by $half 2 0] west east
      dict set chains [expr { 2 * $port }] $west
      dict set chains [expr { 2 * $port + 1 }] $east
    }
    incr column
  }

  set lockups 0
  dict for {c members} $chains {
    # Flops of one tree after the other, each tree in a snake of 5 um bands.
    # A lockup latch follows each tree's last flop, so that flop must not be a
    # synchronizer's first stage either.
    set by_tree {}
    foreach flop $members {
      dict lappend by_tree [dict get $tree_of [$flop getName]] $flop
    }
    set chain {}
    foreach root [lsort [dict keys $by_tree]] {
      lappend chain {*}[end_off_first_stage [snake_order [dict get $by_tree $root] $band] $first_stage_pattern]
    }

    # The partition's flops sit on its own tree, so every segment starts with
    # a lockup latch on the trace clock that the partition receives.
    set source [partition_output "$out_bus\[$c\]"]
    set partition [$source getInst]
    set net [odb::dbNet_create $block [$partition getName]_chain_$c]
    set old_net [$source getNet]
    $source disconnect
    $source connect $net
    set clock_net [[$partition findITerm trc_clk] getNet]
    set net [add_lockup $net $clock_net scan_lockup_${c}_$lockups [[lindex $chain 0] getLocation]]
    incr lockups

    set previous ""
    foreach flop $chain {
      if { $previous != "" && [dict get $tree_of [$flop getName]] != [dict get $tree_of [$previous getName]] } {
        set net [add_lockup $net [[$previous findITerm CLK] getNet] scan_lockup_${c}_$lockups \
          [$previous getLocation]]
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
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 941 "Scan chain $c: [llength $chain] top flops from [$partition getName]\
      to $out_bus\[$c\]."
  }

  set ties [remove_idle_ties]
  utl::info FLW 942 "Stitched [llength $flops] top flops into [dict size $chains] segments with\
    $lockups lockup latches, removed $ties tie cells."
}
