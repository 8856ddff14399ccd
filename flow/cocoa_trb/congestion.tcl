source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE OF THE PLACED DESIGN
set report_dir $::env(CONGESTION_DIR)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt
write_guides $report_dir/route.guide

# SPINE CUT WEST OF THE ARBITER
# The cut is the vertical line 2 um inside the west edge of the centre gap,
# the widest gap of the SRAM row. A net crosses it where one of its guides on
# a horizontal layer runs at least 1 um past the line on either side, inside
# the spine.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set macro_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master == "trb_port" } {
    if { [$box yMin] > [$die yMax] / 2 } {
      set spine_top [expr { min($spine_top, [$box yMin]) }]
    } else {
      set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
    }
  } elseif { $master == "fakeram_256x64" } {
    lappend macro_edges [list [$box xMin] [$box xMax]]
  }
}
set macro_edges [lsort -integer -index 0 $macro_edges]
set gaps {}
for { set i 1 } { $i < [llength $macro_edges] } { incr i } {
  set left [lindex $macro_edges [expr { $i - 1 }] 1]
  set right [lindex $macro_edges $i 0]
  lappend gaps [list [expr { $right - $left }] $left]
}
set cut [expr { [lindex [lsort -integer -decreasing -index 0 $gaps] 0 1] + [ord::microns_to_dbu 2.0] }]
set reach [ord::microns_to_dbu 1.0]
set cut_um [ord::dbu_to_microns $cut]

set crossing {}
set guide_file [open $report_dir/route.guide]
set net ""
while { [gets $guide_file line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 && $fields != "(" && $fields != ")" } {
    set net [lindex $fields 0]
  } elseif { [llength $fields] == 5 } {
    lassign $fields x1 y1 x2 y2 layer
    if { $x1 < $cut - $reach && $x2 > $cut + $reach && $y2 > $spine_bottom && $y1 < $spine_top } {
      dict set crossing $layer $net 1
    }
  }
}
close $guide_file

set report [open $report_dir/spine_cut.txt w]
puts $report [format "cut at x = %.2f um, spine from %.2f to %.2f um" $cut_um \
  [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top]]
puts $report [format "%-6s %8s %8s" layer nets tracks]
set total_nets {}
set total_tracks 0
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  for { set p 0 } { $p < [$grid getNumGridPatternsY] } { incr p } {
    lassign [$grid getGridPatternY $p] origin count step
    for { set k 0 } { $k < $count } { incr k } {
      set y [expr { $origin + $k * $step }]
      if { $y > $spine_bottom && $y < $spine_top } {
        incr tracks
      }
    }
  }
  set names {}
  if { [dict exists $crossing $layer_name] } {
    set names [dict keys [dict get $crossing $layer_name]]
  }
  foreach name $names {
    dict set total_nets $name 1
  }
  incr total_tracks $tracks
  puts $report [format "%-6s %8d %8d" $layer_name [llength $names] $tracks]
}
puts $report [format "%-6s %8d %8d" all [dict size $total_nets] $total_tracks]
close $report
puts [exec cat $report_dir/spine_cut.txt]

# PICTURES
# Cells are too small to show on the whole die, so the die shows their
# density and a second picture shows the spine's cells.
set hide_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$hide_supplies -display_option {{Heat Maps/Placement Density} true} \
  $report_dir/placement.png
save_image -width 4000 {*}$hide_supplies \
  -area [list 0 [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns [$die xMax]] \
    [ord::dbu_to_microns $spine_top]] $report_dir/spine.png
save_image -width 1600 {*}$hide_supplies -display_option {{Heat Maps/Routing Congestion} true} \
  $report_dir/congestion.png
