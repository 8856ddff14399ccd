source $::env(SCAN_TCL)

# The trc_clk trunk runs from the mux at the southwest corner up the west
# margin and east along the band under the SRAM row to the spine's centre.
# From there a balanced tree of three levels splits it into one tap for each
# bank channel, and the tree builder grows a bounded tree under each tap.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set segment [ord::microns_to_dbu $::env(CLOCK_TRUNK_SEGMENT)]

set mux ""
foreach inst [$block getInsts] {
  if { [string match *trace_clock_mux* [$inst getName]] && [string match AO22* [master_name $inst]] } {
    set mux $inst
  }
}
if { $mux == "" } {
  utl::error FLW 960 "The trc_clk mux is missing."
}
set mux_net [[$mux findITerm Y] getNet]

# BANK CHANNELS
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if { [master_name $inst] != "fakeram_256x64" } { continue }
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin]
}]]
set channels {}
set previous_end ""
foreach macro $macros {
  lassign $macro left right bottom
  if { $previous_end != "" && $left - $previous_end > [ord::microns_to_dbu 8.0] } {
    lappend channels [expr { ($previous_end + $left) / 2 }]
  }
  set previous_end $right
}
set centre_gap [lindex [lsort -integer -index 0 [lmap channel $channels {
  list [expr { -abs($channel - ([lindex $macros 0 0] + $previous_end) / 2) }] $channel
}]] end 1]
set taps [lsearch -all -inline -not -exact $channels $centre_gap]
if { [llength $taps] != 8 } {
  utl::error FLW 970 "Found [llength $taps] bank channels instead of 8."
}

# The band under the row holds every trunk buffer, 36 rows below the
# macros. The rows next to the macros have the weakest supply (VDD drop
# 6.2% at a leaf buffer there in top-route-5).
set band_y [expr { (([lindex $macros 0 2] / $row_height) - 36) * $row_height }]

proc site_point { x y } {
  upvar site_width site_width
  return [list [expr { ($x / $site_width) * $site_width }] $y]
}

# The trunk's nets keep double spacing on M6 and M7 at the minimum width.
# A wider rule gains nothing: the extraction rules hold one width for each
# layer, so a routed wire of any width reads the minimum width's resistance,
# while the global-route estimate divides it by the rule's width. With three
# times the width (top-route-10), the estimate read the trunk about three
# times too fast and put the top's latest register 75.6 ps early, and the
# wide wire turned down to M5 and M4 at every M7 strap's via stack. (Double
# width had given 98 M6.W.3 and M7.W.3 markers in top-route-6.)
create_ndr -name clock_trunk -spacing {M6:M7 *2}
proc trunk_buffer { name input_net point } {
  upvar block block buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == [lindex $point 1] } {
      $buffer setOrient [$row getOrient]
      break
    }
  }
  $buffer setLocation {*}$point
  $buffer setPlacementStatus FIRM
  assign_ndr -ndr clock_trunk -net [$net getName]
  return $net
}

# SINKS
# Every load of the mux leaves it and joins the tap nearest to it.
set sinks [lmap iterm [$mux_net getITerms] {
  if { [$iterm getInst] == $mux } { continue }
  set iterm
}]
foreach iterm $sinks {
  $iterm disconnect
}

# TRUNK
# Buffers every CLOCK_TRUNK_SEGMENT along the path, first up, then east.
lassign [$mux getLocation] mux_x mux_y
set trunk_x [expr { [ord::microns_to_dbu $::env(CLOCK_TRUNK_X)] }]
set level_2 [lmap i {0 2 4 6} { expr { ([lindex $taps $i] + [lindex $taps [expr { $i + 1 }]]) / 2 } }]
set level_1 [lmap i {0 2} { expr { ([lindex $level_2 $i] + [lindex $level_2 [expr { $i + 1 }]]) / 2 } }]
set root_x [expr { ([lindex $level_1 0] + [lindex $level_1 1]) / 2 }]
# The trunk runs two rows below the split buffers, which keeps their places
# apart.
set trunk_y [expr { $band_y - 2 * $row_height }]
set length [expr { abs($trunk_y - $mux_y) + abs($root_x - $trunk_x) }]
set steps [expr { max(1, int(ceil(double($length) / $segment))) }]
# The mux is weak, so the first buffer sits beside it.
set net [trunk_buffer clock_trunk_0 $mux_net [site_point $mux_x [expr { $mux_y + $row_height }]]]
for { set step 1 } { $step <= $steps } { incr step } {
  set walk [expr { $length * $step / $steps }]
  set rise [expr { min($walk, abs($trunk_y - $mux_y)) }]
  set point [site_point [expr { $trunk_x + $walk - $rise }] [expr { $mux_y + ($trunk_y > $mux_y ? $rise : -$rise) }]]
  set point [list [lindex $point 0] [expr { ([lindex $point 1] / $row_height) * $row_height }]]
  set net [trunk_buffer clock_trunk_$step $net $point]
}

# BALANCED TREE
# Each level's buffer sits at the midpoint of its two children, so both
# branches below a buffer have the same wire.
set level_1_nets [lmap x $level_1 i {0 1} { trunk_buffer clock_split_1_$i $net [site_point $x $band_y] }]
set level_2_nets [lmap x $level_2 i {0 1 2 3} {
  trunk_buffer clock_split_2_$i [lindex $level_1_nets [expr { $i / 2 }]] [site_point $x $band_y]
}]
set tap_nets [lmap x $taps i {0 1 2 3 4 5 6 7} {
  trunk_buffer clock_tap_$i [lindex $level_2_nets [expr { $i / 2 }]] [site_point $x $band_y]
}]

# SINKS TO TAPS
set counts [lrepeat 8 0]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best 0
  foreach tap $taps i {0 1 2 3 4 5 6 7} {
    if { abs($x - $tap) < abs($x - [lindex $taps $best]) } {
      set best $i
    }
  }
  $iterm connect [lindex $tap_nets $best]
  lset counts $best [expr { [lindex $counts $best] + 1 }]
}
global_connect
utl::info FLW 961 [format "trc_clk trunk of 1 + %d buffers from %s to (%.1f, %.1f) um, 2 + 4 split buffers,\
  8 taps with %s sinks." $steps [$mux getName] [ord::dbu_to_microns $root_x] \
  [ord::dbu_to_microns $band_y] [join $counts ", "]]

# TREES BELOW THE TAPS
# With a list of nets the tree builder leaves the trunk alone. Gated nets
# get a tree only when listed, so every clock gate output joins the list, as
# do the hclk and ts_clk muxes.
set tree_nets [lmap net $tap_nets { $net getName }]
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
