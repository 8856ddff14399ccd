# EARLY LEAVES AT GLOBAL ROUTE
# The CTS stage balances the leaves on the placement estimate, which knows
# no wide rule and puts the trunk as slow as a narrow net. After routing,
# the top's registers of top-route-6 spread over 129.6 ps at SS. Here the
# leaves are balanced again on global-route parasitics: a leaf whose first
# register arrives more than CLOCK_SKEW_WINDOW_GRT ahead of the latest sink
# across the hierarchy gets a delay buffer ahead of its driver, a round at a
# time.
namespace eval grt_clock {}

proc grt_clock::arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if { [regexp {\(trc_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value] && [string is double -strict $value] } {
    return $value
  }
  return ""
}

proc grt_clock::leaves { } {
  set leaves {}
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set value [grt_clock::arrival [sta::find_pin [$inst getName]/CLK]]
    if { $value == "" } {
      continue
    }
    set latest [expr { max($latest, $value) }]
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if { ![dict exists $leaves $name] } {
      dict set leaves $name [list $value $value]
    }
    lassign [dict get $leaves $name] low high
    dict set leaves $name [list [expr { min($low, $value) }] [expr { max($high, $value) }]]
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
# placer's state of this session.
detailed_placement
estimate_parasitics -global_routing

set grt_clock_delays 0
for { set round 0 } { $round < 8 } { incr round } {
  lassign [grt_clock::leaves] leaves top_latest
  set limit [expr { max($top_latest, $grt_clock_partitions) }]
  set floor [expr { $limit - $::env(CLOCK_SKEW_WINDOW_GRT) }]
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
      -buffer_name grt_leaf_delay_${round}_$added -net_name grt_leaf_delayed_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr grt_clock_delays $added
  estimate_parasitics -global_routing
}
lassign [grt_clock::leaves] leaves top_latest
set earliest $top_latest
dict for {name window} $leaves {
  set earliest [expr { min($earliest, [lindex $window 0]) }]
}
utl::info FLW 972 [format "Gave early leaves %d delay buffers at global route, registers %.1f to %.1f ps at SS,\
  partition flops up to %.1f ps." $grt_clock_delays $earliest $top_latest $grt_clock_partitions]
