# SOURCE PINS CLEAR OF THE SUPPLY STACKS
# Each M7 strap meets the rails of the rows between the die's edge and the
# partitions in M2 to M7 via stacks, whose M5 landings are 0.36 um wide. A
# source pin on an M5 track beside such a landing has no legal way out, which
# left 17 spacing violations that the router could not mend. Such a pin moves
# to the nearest free M5 track clear of the landings, and its wire jogs to the
# partition pin above or below it.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count step

set centers {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M7" } {
        lappend centers [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
}
set centers [lsort -integer -unique $centers]
if { [llength $centers] == 0 } {
  utl::error FLW 932 "No M7 supply strap found."
}
set clearance [ord::microns_to_dbu 0.25]

proc near_landing { x centers clearance } {
  foreach center $centers {
    if { abs($x - $center) < $clearance } {
      return 1
    }
  }
  return 0
}

# PINS ON THE NORTH AND SOUTH EDGES
set pins {}
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] != "M5" } {
        continue
      }
      if { [$box yMin] == [$die yMin] } {
        set edge south
      } elseif { [$box yMax] == [$die yMax] } {
        set edge north
      } else {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend pins [list [$bterm getName] $edge $x]
      dict set taken $edge,$x 1
    }
  }
}

set moved 0
foreach pin $pins {
  lassign $pin name edge x
  if { ![near_landing $x $centers $clearance] } {
    continue
  }
  set found ""
  for { set k 1 } { $k <= 20 && $found == "" } { incr k } {
    foreach candidate [list [expr { $x - $k * $step }] [expr { $x + $k * $step }]] {
      if { ![near_landing $candidate $centers $clearance] && ![dict exists $taken $edge,$candidate] } {
        set found $candidate
        break
      }
    }
  }
  if { $found == "" } {
    utl::error FLW 933 "Pin $name has no free M5 track clear of the supply stacks."
  }
  dict unset taken $edge,$x
  dict set taken $edge,$found 1
  set y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $found] [ord::dbu_to_microns $y]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr moved
}
utl::info FLW 934 "Moved $moved of [llength $pins] edge pins clear of the supply stacks."
