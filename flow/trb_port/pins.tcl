proc ports { args } {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
  }
  return $names
}

proc place_edge_pins { names edge } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set width [expr { [ord::dbu_to_microns [$die xMax]] - $left }]
  if { $edge == "north" } {
    set y [ord::dbu_to_microns [$die yMax]]
  } else {
    set y [ord::dbu_to_microns [$die yMin]]
  }
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [$block findTrackGrid $layer]
  set track_offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  set margin 2.0
  set step [expr { ($width - 2 * $margin) / [llength $names] }]
  set i 0
  foreach name $names {
    set x [expr { $left + $margin + ($i + 0.5) * $step }]
    set track [expr { round(($x - $left - $track_offset) / $track_pitch) }]
    set x [expr { $left + $track_offset + $track * $track_pitch }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr i
  }
}

# NORTH EDGE
# Source pins face the cluster, in bit order, with clock and handshake at the
# middle of the bus so that the src_clk tree starts at the centre.
set north [concat \
  [lrange [ports src_data*] 0 63] \
  [ports src_valid src_ready src_clk src_rst_n] \
  [lrange [ports src_data*] 64 end]]
place_edge_pins $north north

# SOUTH EDGE
# West to east: scan and timestamp from the top's west end, configuration,
# trc_clk near the middle for its tap, then the word interface toward the
# arbiter.
set south [ports scan_in* scan_out* scan_en test_mode scan_clk ts_gray* \
  cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_flush_req cfg_flush_ack \
  trc_rst_n trc_clk word_pop word_valid word_reset word_count* word_data*]
place_edge_pins $south south

# EVERY PORT PLACED
set placed [concat $north $south]
foreach port [ports *] {
  if { [lsearch -exact $placed $port] < 0 } {
    utl::error FLW 901 "Port $port has no place on the block's edges."
  }
}

# SOURCE CLOCK MUX
# The mux cells sit in the top row under src_clk, so that the src_clk tree
# starts at the north edge. scan_clk reaches them from the south edge, which
# costs only shift-mode latency.
set block [ord::get_db_block]
set clock_pin [$block findBTerm src_clk]
set mux ""
foreach iterm [[$clock_pin getNet] getITerms] {
  set mux [$iterm getInst]
}
set prefix [string range [$mux getName] 0 [string last . [$mux getName]]]
set top_row ""
foreach row [$block getRows] {
  if { $top_row == "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1] } {
    set top_row $row
  }
}
set site_width [[$top_row getSite] getWidth]
set x [expr { ([[$clock_pin getBBox] xMin] / $site_width) * $site_width }]
set y [lindex [$top_row getOrigin] 1]
foreach inst [$block getInsts] {
  if { [string first $prefix [$inst getName]] != 0 } {
    continue
  }
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}
