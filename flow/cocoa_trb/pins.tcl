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

proc micron { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc on_track { value layer_name direction } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPattern$direction 0] origin count step
  set origin [micron $origin]
  set step [micron $step]
  return [expr { $origin + round(($value - $origin) / $step) * $step }]
}

# Each source pin sits straight over or under the partition pin that it feeds,
# so the order of the partition's own edge carries over to the top.
proc place_partition_pins { names } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "trb_port" } {
        set target $iterm
      }
    }
    if { $target == "" } {
      utl::error FLW 930 "Port $name reaches no partition pin."
    }
    set box [$target getBBox]
    set x [on_track [micron [expr { ([$box xMin] + [$box xMax]) / 2 }]] M5 X]
    if { [$box yMin] > $middle } {
      set y [micron [$die yMax]]
    } else {
      set y [micron [$die yMin]]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

# Pins spread evenly from bottom to top (in um) on the west or east edge
proc place_side_pins { names edge bottom top } {
  set die [[ord::get_db_block] getDieArea]
  if { $edge == "west" } {
    set x [micron [$die xMin]]
  } else {
    set x [micron [$die xMax]]
  }
  set step [expr { ($top - $bottom) / [llength $names] }]
  set i 0
  foreach name $names {
    set y [on_track [expr { $bottom + ($i + 0.5) * $step }] M4 Y]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    incr i
  }
}

# SPINE
# The west and east pins stay between the two partition rows.
set die [[ord::get_db_block] getDieArea]
set spine_bottom [micron [$die yMin]]
set spine_top [micron [$die yMax]]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "trb_port" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > [$die yMax] / 2 } {
    set spine_top [expr { min($spine_top, [micron [$box yMin]]) }]
  } else {
    set spine_bottom [expr { max($spine_bottom, [micron [$box yMax]]) }]
  }
}

# SOURCE PORTS
# Port N on the north edge over u_portN (N = 0 to 3) and on the south edge
# under it (N = 4 to 7).
set source [ports src_clk* src_rst_n* src_valid* src_ready* src_data*]
place_partition_pins $source

# WEST EDGE
# trc_clk enters at the southwest corner, where its trunk starts.
set corner [ports trc_clk trc_rst_n]
place_side_pins $corner west 0.5 2.5

set west [ports scan_clk scan_en test_mode scan_in* scan_out* ts_clk ts_rst_n \
  hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp]
place_side_pins $west west $spine_bottom $spine_top

# EAST EDGE
# The drain faces the bridge in bit order, with its handshake at the south end.
set east [ports drain_valid drain_ready drain_data*]
place_side_pins $east east $spine_bottom $spine_top

# EVERY PORT PLACED
set placed [concat $source $corner $west $east]
foreach port [ports *] {
  if { [lsearch -exact $placed $port] < 0 } {
    utl::error FLW 931 "Port $port has no place on the die's edges."
  }
}
