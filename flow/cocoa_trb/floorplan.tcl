source $::env(SCAN_TCL)

# SCAN FLOPS
# The swap replaces instances, which leaves the exceptions that named them
# with empty lists, and the flow cannot read such a file back. The timer's
# constraints are cleared and read again from the source.
swap_scan_flops $::env(SCAN_ENABLE_PORT)
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    utl::error FLW 920 "No instance of $master_name in the design."
  }
  return $found
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc micron { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Least common multiple of two pitches in dbu
proc common_grid { a b } {
  set x $a
  set y $b
  while { $y } {
    lassign [list $y [expr { $x % $y }]] x y
  }
  return [expr { $a / $x * $b }]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]

# A block edge on these grids keeps the partitions' M5 pins and the SRAMs'
# M4 pins on the top's own tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set x_grid [micron [common_grid [$site getWidth] [lindex [$m5_grid getGridPatternX 0] 2]]]
set y_grid [micron [common_grid [$site getHeight] [lindex [$m4_grid getGridPatternY 0] 2]]]

# MARGINS
set west_margin 10.8
set edge_strip 5.4
set partition_channel 10.0

# PARTITIONS
# Ports 0 to 3 along the north edge in R0 and 4 to 7 along the south edge in
# MX, west to east, so that every source edge faces outward.
set partitions [instances_of trb_port]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]
set partition_pitch [expr { $partition_width + [snap $partition_channel $x_grid] }]

foreach inst $partitions {
  if { ![regexp {u_port(\d+)$} [$inst getName] -> port] } {
    utl::error FLW 921 "Partition [$inst getName] has no port number."
  }
  set x [snap [expr { $west_margin + ($port % 4) * $partition_pitch }] $x_grid]
  if { $port < 4 } {
    set y [snap [expr { $die_height - $edge_strip - $partition_height }] $row_height]
    set orientation R0
  } else {
    set y [snap $edge_strip $row_height]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set east_end [expr { $west_margin + 3 * $partition_pitch + $partition_width }]
if { $east_end > $die_width - $edge_strip + 0.001 } {
  utl::error FLW 922 "The partitions end at $east_end um, beyond the die of $die_width um."
}

# SPINE
set spine_bottom [expr { $edge_strip + $partition_height }]
set spine_top [expr { $die_height - $edge_strip - $partition_height }]
set spine_center [expr { ($spine_bottom + $spine_top) / 2 }]

# SRAM MACROS
# One row on the spine centerline. Bank b holds its low half on the west in MY
# and its high half on the east in R0, so both pin edges face the 10 um
# channel of its input register. Banks l and l+4 form pair l, 2 um apart,
# with the read select in bank l's channel. The pairs run west to east with
# the arbiter in the centre gap between pairs 1 and 2.
set macros [instances_of fakeram_256x64]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [micron [$macro_master getWidth]]
set macro_height [micron [$macro_master getHeight]]
set macro_y [snap [expr { $spine_center - $macro_height / 2 }] $y_grid]
if { $macro_y < $spine_bottom || $macro_y + $macro_height > $spine_top } {
  utl::error FLW 923 "The SRAM row does not fit in the spine."
}

set bank_channel 10.0
set pair_gap 2.0
set centre_gap 40.0
set bank_width [expr { 2 * $macro_width + $bank_channel }]
set pair_width [expr { 2 * $bank_width + $pair_gap }]

# Pairs 0 and 1 abut, as do pairs 2 and 3, since their facing edges carry no
# pins. A gap of a few um there would leave rows too short for a strap of
# each rail, so the trunk buffers and read bus repeaters use the channels.
# The row is centred between the west margin and the partitions' east end.
set row_width [expr { 4 * $pair_width + $centre_gap }]
set row_west [expr { ($west_margin + $east_end - $row_width) / 2 }]

if { $row_west < $west_margin } {
  utl::error FLW 924 "The SRAM row is wider than the spine."
}

set banks {}
foreach inst $macros {
  if { ![regexp {u_bank(\d+)\.u_sram_(low|high)} [$inst getName] -> bank half] } {
    utl::error FLW 925 "SRAM [$inst getName] has no bank and half in its name."
  }
  dict set banks $bank $half [$inst getName]
}
if { [llength $macros] != 16 || [dict size $banks] != 8 } {
  utl::error FLW 926 "Found [llength $macros] SRAM macros in [dict size $banks] banks instead of 16 in 8."
}

# BANK CHANNELS ON THE STRAP GRID
# A channel's rows hold the bank input registers, and their rails reach M7
# only through the via stacks under the M7 straps that cross them. With 10 um
# channels at arbitrary places, half of them had one rail's strap inside the
# macros' halo, and that rail's current ran up to 21 um along the M5 straps
# to the next rows (VSS drop 55 mV there). Each channel is therefore widened
# until CHANNEL_STRAPS straps of each rail cross its rows, and the banks east
# of it move along. The gaps between banks keep their width, so they hold no
# rows. With one strap of each rail, a clock buffer at a row's far end drew
# its current through up to 8 um of M1 and M2 rail (VSS drop 3.94% in
# top-route-5).
set halo $::env(MACRO_ROWS_HALO_X)
set strap_offset $::env(M7_STRAP_OFFSET)
set strap_step [expr { $::env(M7_STRAP_PITCH) / 2.0 }]
set strap_reach [expr { $::env(M7_STRAP_WIDTH) / 2.0 + 0.1 }]

# Centre of the first strap of either rail that fits inside a row from first
proc first_strap { first offset step reach } {
  return [expr { $offset + ceil(($first + $reach - $offset) / $step - 1e-9) * $step }]
}

# Banks go west to east, each macro on the site grid. A first pass finds how
# much the channels lengthen the row, and the second centres the longer row.
foreach pass {measure place} {
  set pair_x [lmap pair {0 1 2 3} {
    expr { $row_west + $pair * $pair_width + ($pair >= 2 ? $centre_gap : 0) }
  }]
  set order [lsort -real -index 0 [lmap bank [dict keys $banks] {
    list [expr { [lindex $pair_x [expr { $bank % 4 }]] + ($bank / 4) * ($bank_width + $pair_gap) }] $bank
  }]]
  set push 0.0
  set widest 0.0
  foreach item $order {
    lassign $item nominal bank
    set low_x [expr { ceil(($nominal + $push) / $site_width - 1e-6) * $site_width }]
    set rows_start [expr { $low_x + $macro_width + $halo }]
    set strap [first_strap $rows_start $strap_offset $strap_step $strap_reach]
    set last_strap [expr { $strap + (2 * $::env(CHANNEL_STRAPS) - 1) * $strap_step }]
    set channel [expr { max($bank_channel, $last_strap - $rows_start + $strap_reach + 2 * $halo) }]
    set high_x [expr { ceil(($low_x + $macro_width + $channel) / $site_width - 1e-6) * $site_width }]
    if { $last_strap + $strap_reach > $high_x - $halo } {
      utl::error FLW 928 "Bank $bank: its channel misses a strap."
    }
    set push [expr { $high_x - $macro_width - $bank_channel - $nominal }]
    set widest [expr { max($widest, $high_x - $low_x - $macro_width) }]
    if { $pass == "place" } {
      place_macro -macro_name [dict get $banks $bank low] -location [list $low_x $macro_y] -orientation MY -exact
      place_macro -macro_name [dict get $banks $bank high] -location [list $high_x $macro_y] -orientation R0 -exact
    }
  }
  if { $pass == "measure" } {
    set row_west [expr { $row_west - $push / 2 }]
    if { $row_west < $west_margin } {
      utl::error FLW 924 "The SRAM row is wider than the spine."
    }
  }
}
set row_end [expr { [lindex $order end 0] + $bank_width + $push }]
if { $row_end > $east_end } {
  utl::error FLW 929 "The SRAM row ends at $row_end um, beyond the partitions' east end."
}
utl::info FLW 938 [format "Bank channels of 10.0 to %.2f um, the row %.2f um longer, with %d straps of each rail in every channel." \
  $widest $push $::env(CHANNEL_STRAPS)]
set wanted $macros

# CLOCK TRUNK MARGIN
# Only the trc_clk trunk and the west edge's port buffers belong here.
create_blockage -region [list 0 0 $west_margin $die_height] -soft

utl::info FLW 927 [format "Placed %d partitions and %d SRAMs, spine from %.2f to %.2f um,\
  SRAM row at %.2f um." [llength $partitions] [llength $wanted] $spine_bottom $spine_top $macro_y]
