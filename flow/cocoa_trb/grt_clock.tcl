# EARLY LEAVES AT GLOBAL ROUTE
# The CTS stage balances the leaves on the placement estimate, which knows
# no wide rule and puts the trunk as slow as a narrow net. After routing,
# the top's registers of top-route-6 spread over 129.6 ps at SS. Here the
# leaves are balanced again on global-route parasitics: a leaf whose first
# register, latch or partition flop arrives more than CLOCK_SKEW_WINDOW_GRT
# ahead of the latest sink across the hierarchy gets a delay buffer ahead of
# its driver, a round at a time. The SRAMs' clock pins count too, since
# their own buffers (post_cts.tcl) left them the earliest sinks of
# top-route-9 (466.7 ps against 569.4 at SS, routed). The ECO on the routed database runs it again on the extracted
# parasitics (eco_clock_window and eco_clock_parasitics set).
namespace eval grt_clock {}
set grt_clock_routed [info exists ::eco_clock_window]
set grt_clock_window [expr { $grt_clock_routed ? $::eco_clock_window : $::env(CLOCK_SKEW_WINDOW_GRT) }]
set grt_clock_parasitics [expr { $grt_clock_routed ? $::eco_clock_parasitics : {estimate_parasitics -global_routing} }]

proc grt_clock::arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if { [regexp {\(trc_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value] && [string is double -strict $value] } {
    return $value
  }
  return ""
}

# Each net that clocks top registers or latches, or a partition's trc_clk
# pin, with the earliest and latest sink behind it. A partition counts with
# its own first and last flop.
proc grt_clock::leaves { } {
  set leaves {}
  set latest 0.0
  lassign [dict get $::env(PARTITION_TRACE_LATENCY) slow] first last
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DFF|DLL)} $master] } {
      set pin CLK
      set inner {0.0 0.0}
    } elseif { $master == "fakeram_256x64" } {
      set pin clk
      set inner {0.0 0.0}
    } elseif { $master == "trb_port" } {
      set pin trc_clk
      set inner [list $first $last]
    } else {
      continue
    }
    set value [grt_clock::arrival [sta::find_pin [$inst getName]/$pin]]
    if { $value == "" } {
      continue
    }
    set low [expr { $value + [lindex $inner 0] }]
    set high [expr { $value + [lindex $inner 1] }]
    if { $pin == "CLK" } {
      set latest [expr { max($latest, $value) }]
    }
    set name [[[$inst findITerm $pin] getNet] getName]
    if { [dict exists $leaves $name] } {
      lassign [dict get $leaves $name] old_low old_high
      set low [expr { min($low, $old_low) }]
      set high [expr { max($high, $old_high) }]
    }
    dict set leaves $name [list $low $high]
  }
  return [list $leaves $latest]
}

# Latest partition flop: its pin plus the partition's own last insertion
lassign [dict get $::env(PARTITION_TRACE_LATENCY) slow] grt_clock_first grt_clock_last
set grt_clock_partitions 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "trb_port" } {
    set value [grt_clock::arrival [sta::find_pin [$inst getName]/trc_clk]]
    if { $value != "" } {
      set grt_clock_partitions [expr { max($grt_clock_partitions, $value + $grt_clock_last) }]
    }
  }
}

# insert_buffer legalizes each new buffer, which needs the detailed
# placer's state of this session. On the routed database no placed cell
# may move for it.
set grt_clock_locked {}
if { $grt_clock_routed } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend grt_clock_locked $inst
    }
  }
}
detailed_placement
foreach inst $grt_clock_locked {
  $inst setPlacementStatus PLACED
}
eval $grt_clock_parasitics

# FAR SINKS
# The tree builder's clusters can leave one register far from the rest of
# its leaf: top-route-14 clocked u_drain_output.holding[1][63] 44 um west of
# its leaf buffer, whose nine other sinks lie within 5 um of it, and that
# clock pin read 63.8 ps of slew at TT against the specification's 60 (the
# next pin of the net 15.6 ps). Its extracted slew at SS was 66.5 ps, where
# the placement estimate gave 24.5, and the nine sinks 40 to 51 um from
# their leaf buffer read 23 to 67 ps, by the layers that their last wire
# took. A register or SRAM clock pin whose slew at SS on global-route
# parasitics is over CLOCK_SINK_SLEW_GRT (ps), or which lies over
# CLOCK_SINK_DISTANCE_GRT (um) from its leaf's driver, gets a buffer of its
# own halfway between the two, which splits the wire's delay into two
# quarters. The early leaves are balanced after it, with the new buffer's
# delay counted.
set grt_clock_far 0
if { !$grt_clock_routed && [env_var_exists_and_non_empty CLOCK_SINK_SLEW_GRT] } {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DFF|DLL)} $master] } {
      set pin_name CLK
    } elseif { $master == "fakeram_256x64" } {
      set pin_name clk
    } else {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [[$inst findITerm $pin_name] getAvgXY] found sx sy
    set distance [ord::dbu_to_microns [expr { abs($dx - $sx) + abs($dy - $sy) }]]
    set pin [sta::find_pin [$inst getName]/$pin_name]
    set slew [get_property $pin slew_max]
    if { $slew == "" } {
      continue
    }
    if { $slew <= $::env(CLOCK_SINK_SLEW_GRT) && $distance <= $::env(CLOCK_SINK_DISTANCE_GRT) } {
      continue
    }
    set x [ord::dbu_to_microns [expr { ($dx + $sx) / 2 }]]
    set y [ord::dbu_to_microns [expr { ($dy + $sy) / 2 }]]
    utl::info FLW 984 [format "Far clock sink %s: %.1f ps at SS, %.1f um from %s." [get_full_name $pin] $slew \
      $distance [[$driver getInst] getName]]
    insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -net [$net getName] -load_pins $pin \
      -location [list $x $y] -buffer_name far_sink_$grt_clock_far -net_name far_sink_clock
    incr grt_clock_far
  }
  if { $grt_clock_far > 0 } {
    eval $grt_clock_parasitics
  }
  utl::info FLW 985 "Gave $grt_clock_far clock sinks over $::env(CLOCK_SINK_SLEW_GRT) ps or\
    $::env(CLOCK_SINK_DISTANCE_GRT) um a buffer of their own."
}

set grt_clock_delays 0
set grt_clock_prefix [expr { $grt_clock_routed ? "eco_leaf_delay" : "grt_leaf_delay" }]
for { set round 0 } { $round < 8 } { incr round } {
  lassign [grt_clock::leaves] leaves top_latest
  set limit [expr { max($top_latest, $grt_clock_partitions) }]
  set floor [expr { $limit - $grt_clock_window }]
  set added 0
  dict for {name window} $leaves {
    lassign $window low high
    if { $low >= $floor || $high + 20.0 > $limit } {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if { [$input getNet] == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$input getNet] getName] \
      -load_pins [sta::find_pin [[$driver getInst] getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${grt_clock_prefix}_${round}_$added -net_name ${grt_clock_prefix}ed_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr grt_clock_delays $added
  eval $grt_clock_parasitics
}
# USEFUL SKEW
# The sinks of CLOCK_LATE_PINS get CLOCK_LATE_STAGES delay buffers of their
# own at their leaf, ahead of the repairs. drain_ready reaches the drain's
# beat credit across 220 um from the east pin, and its capture clock came
# 100 ps before the input's reference at SS in top-route-9 (-16.5 ps), while
# every path from the credit register had 246 ps to spare.
set grt_clock_late 0
if { !$grt_clock_routed && [env_var_exists_and_non_empty CLOCK_LATE_PINS] } {
  set late_nets {}
  foreach pin [get_pins $::env(CLOCK_LATE_PINS)] {
    dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if { [dict size $late_nets] == 0 } {
    utl::error FLW 974 "CLOCK_LATE_PINS ($::env(CLOCK_LATE_PINS)) matches no pin."
  }
  dict for {name pins} $late_nets {
    set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    lassign [$inst getLocation] x y
    set net $name
    for { set stage 0 } { $stage < $::env(CLOCK_LATE_STAGES) } { incr stage } {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name late_delay_${grt_clock_late} -net_name late_delayed_clock
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      incr grt_clock_late
    }
  }
  eval $grt_clock_parasitics
  foreach pin [get_pins $::env(CLOCK_LATE_PINS)] {
    utl::info FLW 973 [format "Late sink %s at %.1f ps at SS." [get_full_name $pin] [grt_clock::arrival $pin]]
  }
}

lassign [grt_clock::leaves] leaves top_latest
set earliest $top_latest
dict for {name window} $leaves {
  set earliest [expr { min($earliest, [lindex $window 0]) }]
}
utl::info FLW 972 [format "Gave early leaves %d delay buffers %s, sinks from %.1f ps, top registers up\
  to %.1f ps at SS, partition flops up to %.1f ps." $grt_clock_delays [expr { $grt_clock_routed ? "on the routed database" : "at global route" }] \
  $earliest $top_latest $grt_clock_partitions]
