# PARTITION CENTRE STRAPS
# Sign-off's drop analysis feeds each supply pin of a partition at one node
# in the middle of each of its M6 pin strips, at the partition's centre
# line, and the current there runs along the strip to the nearest M7 straps
# of the top. On top-route-14, u_port1's centre line lay 4.83 um from the
# nearest VDD strap, and 1.05 mA ran along each of its twelve VDD strips
# over those 4.83 um: with M6 given no resistance, the same analysis read
# 9.41 mV in place of 14.0 mV (2.00%, the specification's limit). The
# partitions sit 133.92 um apart, which is no multiple of the 10.8 um strap
# pitch, so each centre line meets the grid at another phase.
#
# Each partition gets an M7 strap of each rail that has none within
# PARTITION_STRAP_REACH um of its centre line, as near that line as keeps
# PARTITION_STRAP_GAP um from every other M7 strap. It spans the partition,
# with the pin vias (V6) of that rail's strips and the vias (V7) to that
# rail's M8 straps, each copied from one that pdngen drew on the same
# crossing of widths.
set block [ord::get_db_block]
set width [ord::microns_to_dbu $::env(M7_STRAP_WIDTH)]
set reach [ord::microns_to_dbu $::env(PARTITION_STRAP_REACH)]
set gap [ord::microns_to_dbu $::env(PARTITION_STRAP_GAP)]
set step [ord::microns_to_dbu 0.054]
set grid [ord::microns_to_dbu 0.032]

proc strap_via_layers { box } {
  set via [$box getBlockVia]
  if { $via == "NULL" } {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Wires and vias of each supply net: M7 and M8 boxes, V6 and V7 vias.
proc strap_shapes { net } {
  set shapes [dict create M7 {} M8 {} V6 {} V7 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set layers [strap_via_layers $box]
        if { $layers == {M6 M7} } {
          dict lappend shapes V6 $box
        } elseif { $layers == {M7 M8} } {
          dict lappend shapes V7 $box
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if { $layer == "M7" || $layer == "M8" } {
          dict lappend shapes $layer $box
        }
      }
    }
  }
  return $shapes
}

# The box of LAYER among BOXES that contains the point
proc strap_box_at { boxes x y } {
  foreach box $boxes {
    if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
      return $box
    }
  }
  return ""
}

# A via template: the via, its origin's offset from the centre of the
# crossing of its lower and upper wire, and the lower wire's cross width.
proc strap_template { vias lower upper } {
  foreach via $vias {
    lassign [$via getViaXY] x y
    set low [strap_box_at $lower $x $y]
    set high [strap_box_at $upper $x $y]
    if { $low == "" || $high == "" } {
      continue
    }
    set cx [expr { ([$low xMin] + [$low xMax]) / 2 }]
    set cy [expr { ([$low yMin] + [$low yMax]) / 2 }]
    if { [$low getDX] > [$low getDY] } {
      # a horizontal lower wire (M6 pin or M8) under a vertical upper one
      set cx [expr { ([$high xMin] + [$high xMax]) / 2 }]
    } else {
      set cy [expr { ([$high yMin] + [$high yMax]) / 2 }]
    }
    return [list $via [expr { $x - $cx }] [expr { $y - $cy }]]
  }
  return ""
}

set all_shapes [dict create]
foreach supply {VDD VSS} {
  dict set all_shapes $supply [strap_shapes [$block findNet $supply]]
}
set partition_straps 0
set partition_vias 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(PARTITION_MASTER) } {
    continue
  }
  set bbox [$inst getBBox]
  set centre [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
  set y0 [expr { ([$bbox yMin] / $grid) * $grid }]
  set y1 [expr { (([$bbox yMax] + $grid - 1) / $grid) * $grid }]
  # Every M7 strap over the partition, of either rail
  set taken {}
  foreach supply {VDD VSS} {
    foreach box [dict get $all_shapes $supply M7] {
      if { [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax] } {
        lappend taken [list [$box xMin] [$box xMax] $supply]
      }
    }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set near 0
    foreach strap $taken {
      lassign $strap a b owner
      if { $owner == $supply && abs(($a + $b) / 2 - $centre) <= $reach } {
        set near 1
      }
    }
    if { $near } {
      continue
    }
    set found ""
    for { set k 0 } { $k <= 60 && $found == "" } { incr k } {
      foreach sign {1 -1} {
        set x [expr { $centre + $sign * $k * $step }]
        set a [expr { $x - $width / 2 }]
        set b [expr { $a + $width }]
        set clear 1
        foreach strap $taken {
          lassign $strap c d
          if { $a < $d + $gap && $c < $b + $gap } {
            set clear 0
          }
        }
        if { $clear } {
          set found [list $a $b]
          break
        }
      }
    }
    if { $found == "" } {
      utl::error FLW 986 "No room for a $supply strap near the centre of [$inst getName]."
    }
    lassign $found a b
    set x [expr { ($a + $b) / 2 }]
    set shapes [dict get $all_shapes $supply]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $a $y0 $b $y1 STRIPE
    lappend taken [list $a $b $supply]
    incr partition_straps
    # Pin vias: the rail's V6 vias inside this partition give its strips
    set strips {}
    set v6 {}
    foreach via [dict get $shapes V6] {
      lassign [$via getViaXY] vx vy
      if { $vx > [$bbox xMin] && $vx < [$bbox xMax] && $vy > [$bbox yMin] && $vy < [$bbox yMax] } {
        lappend v6 $via
        dict set strips $vy 1
      }
    }
    if { [llength $v6] == 0 } {
      utl::error FLW 987 "[$inst getName] has no $supply pin via to copy."
    }
    # V6 template offset in x from its M7 strap's centre
    set template [lindex $v6 0]
    lassign [$template getViaXY] tx ty
    set strap [strap_box_at [dict get $shapes M7] $tx $ty]
    set dx [expr { $tx - ([$strap xMin] + [$strap xMax]) / 2 }]
    set via [$template getBlockVia]
    foreach vy [dict keys $strips] {
      if { $via != "NULL" } {
        odb::dbSBox_create $swire $via [expr { $x + $dx }] $vy STRIPE
      } else {
        odb::dbSBox_create $swire [$template getTechVia] [expr { $x + $dx }] $vy STRIPE
      }
      incr partition_vias
    }
    # V7 to each M8 strap of the rail across the new strap
    set v7 [strap_template [dict get $shapes V7] [dict get $shapes M8] [dict get $shapes M7]]
    if { $v7 == "" } {
      utl::error FLW 988 "No $supply M7 to M8 via to copy."
    }
    lassign $v7 template7 dx7 dy7
    foreach m8 [dict get $shapes M8] {
      if { [$m8 xMin] > $a || [$m8 xMax] < $b || [$m8 yMin] < $y0 || [$m8 yMax] > $y1 } {
        continue
      }
      set cy [expr { ([$m8 yMin] + [$m8 yMax]) / 2 }]
      set via7 [$template7 getBlockVia]
      if { $via7 == "NULL" } {
        set via7 [$template7 getTechVia]
      }
      odb::dbSBox_create $swire $via7 [expr { $x + $dx7 }] [expr { $cy + $dy7 }] STRIPE
      incr partition_vias
    }
  }
}
utl::info FLW 989 "Added $partition_straps M7 straps at the partitions' centre lines, with $partition_vias vias."
