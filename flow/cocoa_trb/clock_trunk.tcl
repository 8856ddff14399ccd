source $::env(SCAN_TCL)

# TRUNK ROUTE
# From the trc_clk mux at the southwest corner the trunk climbs the west
# margin to the SRAM row, then runs east along the row's centerline, with
# its buffers in the gaps between the macros, up to the gap nearest the die's
# centre. The tree builder starts there.
set block [ord::get_db_block]
set die [$block getDieArea]
set trunk_x [ord::microns_to_dbu 5.4]
set buffer_step [ord::microns_to_dbu 80.0]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

set mux ""
foreach inst [$block getInsts] {
  if { [string match *trace_clock_mux* [$inst getName]] && [string match AO22* [master_name $inst]] } {
    set mux $inst
  }
}
if { $mux == "" } {
  utl::error FLW 960 "The trc_clk mux is missing."
}
set tap_net [[$mux findITerm Y] getNet]

set gaps {}
set previous_end ""
set row_center 0
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if { [master_name $inst] != "fakeram_256x64" } { continue }
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}]]
foreach macro $macros {
  lassign $macro left right center
  if { $previous_end != "" && $left - $previous_end > [ord::microns_to_dbu 4.0] } {
    lappend gaps [expr { ($previous_end + $left) / 2 }]
  }
  set previous_end $right
  set row_center $center
}

# A BUFx16f drives about 90 um of clock wire for the least delay per um, so
# the trunk keeps one buffer beside the mux and then takes a gap only once
# it is that far from the last buffer.
set die_center [expr { ([$die xMin] + [$die xMax]) / 2 }]
set points [list [list $trunk_x [expr { [$die yMin] + [ord::microns_to_dbu 5.0] }]] [list $trunk_x $row_center]]
set last_x $trunk_x
foreach x $gaps {
  if { $x > $die_center + $buffer_step / 2 } {
    break
  }
  if { $x - $last_x >= $buffer_step } {
    lappend points [list $x $row_center]
    set last_x $x
  }
}

# TRUNK BUFFERS
# The mux drives the first buffer, and the last one takes over every sink.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set mux_output [$mux findITerm Y]
$mux_output disconnect
set net [odb::dbNet_create $block clock_trunk_0]
$mux_output connect $net
set i 0
foreach point $points {
  incr i
  set buffer [odb::dbInst_create $block $buffer_master clock_trunk_buffer_$i]
  [$buffer findITerm A] connect $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  if { $i == [llength $points] } {
    set net $tap_net
  } else {
    set net [odb::dbNet_create $block clock_trunk_$i]
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 961 "Placed $i trunk buffers from [$mux getName] to the tap at\
  ([ord::dbu_to_microns [lindex $points end 0]], [ord::dbu_to_microns [lindex $points end 1]]) um."

# TREE BELOW THE TAP
# With a list of nets the tree builder leaves the trunk alone. Gated nets
# get a tree only when listed, so every clock gate output joins the list, as
# do the hclk and ts_clk muxes.
set tree_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if { [string match ICG* $master] } {
    set output [[$inst findITerm GCLK] getNet]
  } elseif { [string match AO22* $master] && [string match *clock_mux* [$inst getName]] && $inst != $mux } {
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if { $output != "NULL" } {
    lappend tree_nets [$output getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -clk_nets $tree_nets]
