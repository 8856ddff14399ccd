# EDGE RAIL STACKS
# The source pins sit on M5 at the north and south die edges, straight under
# or over their partition pins, and the rail along each of these edges lies
# 0.08 um inside them. The M2 to M7 via stacks on that rail put M5 landings
# 0.36 um wide beside the pins, which left spacing violations that the
# router could not mend (17 with the pins in place, 109 with the pins moved
# aside). Those stacks are removed. Each edge rail still reaches the next
# rail of its net, 0.54 um away, through the M5 straps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [ord::microns_to_dbu 0.05]
set stack_layers {M3 M4 M5 M6}

proc via_layers { box } {
  set via [$box getBlockVia]
  if { $via == "NULL" } {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M7" } {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }

  set doomed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { abs($y - [$core yMin]) > $band && abs($y - [$core yMax]) > $band } {
        continue
      }
      if { [$box isVia] } {
        lassign [via_layers $box] bottom top
        if { $bottom ni {M2 M3 M4 M5 M6} || $top ni {M3 M4 M5 M6 M7} } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] ni $stack_layers } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      foreach column $columns {
        if { $x >= [lindex $column 0] && $x <= [lindex $column 1] } {
          lappend doomed $box
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  incr removed [llength $doomed]
}
utl::info FLW 934 "Removed $removed via and landing shapes of the M2 to M7 stacks on the two edge rails."

# PARTITION CENTRE STRAPS
source $::env(PARTITION_STRAPS_TCL)
