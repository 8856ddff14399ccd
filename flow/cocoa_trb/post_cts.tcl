source $::env(SCAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

proc view_insertion { view pin_name } {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 } {
    return 0.0
  }
  set end [string first "\n    pin(" $text [expr { $start + 1 }]]
  set pin_text [string range $text $start [expr { $end < 0 ? "end" : $end }]]
  set values {}
  set offset 0
  while { [set at [string first "max_clock_tree_path" $pin_text $offset]] >= 0 } {
    set open [string first "values(" $pin_text [string first "cell_rise" $pin_text $at]]
    set close [string first ")" $pin_text $open]
    lappend values {*}[regexp -all -inline {[-0-9.eE+]+} [string range $pin_text [expr { $open + 7 }] $close]]
    set offset [expr { $at + 1 }]
  }
  if { $values == {} } {
    return 0.0
  }
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Latest rising arrival of a clock (trc_clk unless named) at a pin at SS, in ps
proc trace_arrival { pin { clock trc_clk } } {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival]
       && [string is double -strict $arrival] } {
    return $arrival
  }
  return ""
}

proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [trace_arrival $pin]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

proc register_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [master_name $inst]] } {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  return $pins
}

# The nets get the trunk's rule (double spacing on M6 and M7), like the
# trunk itself.
proc clock_buffer { name master input_net location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  if { [$block findNonDefaultRule clock_trunk] != "NULL" } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  $buffer setLocation {*}[lmap value $location { ord::microns_to_dbu $value }]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters every 100 um or less on the way, first along x, then along y
proc clock_route { name net from to } {
  lassign $from x y
  lassign $to to_x to_y
  set length [expr { abs($to_x - $x) + abs($to_y - $y) }]
  set steps [expr { int(ceil($length / 100.0)) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set walk [expr { $length * $step / $steps }]
    set along_x [expr { min($walk, abs($to_x - $x)) }]
    set along_y [expr { $walk - $along_x }]
    set point [list [expr { $x + ($to_x > $x ? $along_x : -$along_x) }] \
      [expr { $y + ($to_y > $y ? $along_y : -$along_y) }]]
    set net [clock_buffer ${name}_$step $::env(CTS_ROOT_BUFFER) $net $point]
  }
  return $net
}

# Clock pins on the ungated trc_clk tree, each with its arrival and place
proc ungated_clock_loads { mux } {
  set loads {}
  set pending [list [[$mux findITerm Y] getNet]]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_buffer $inst] } {
        set output [[output_pin $inst] getNet]
        if { $output == "NULL" } {
          continue
        }
        lappend pending $output
      } elseif { ![string match SDFH* [master_name $inst]] } {
        continue
      }
      set arrival [trace_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
      if { $arrival != "" } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $net $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [is_buffer $inst]]
      }
    }
  }
  return $loads
}

# Register that drives an SRAM's write data, through buffers and inverters
proc bank_register { sram } {
  foreach iterm [$sram getITerms] {
    if { ![string match wd_in* [[$iterm getMTerm] getName]] } {
      continue
    }
    set driver [signal_driver [$iterm getNet]]
    while { $driver != "" && [regexp {^(BUF|INV|HB)} [master_name [$driver getInst]]] } {
      set driver [signal_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if { $driver != "" && [string match SDFH* [master_name [$driver getInst]]] } {
      return [$driver getInst]
    }
  }
  return ""
}

# CLOCK MUXES
foreach inst [$block getInsts] {
  if { [string match AO22* [master_name $inst]] && [string match *clock_mux* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
set trace_mux ""
foreach inst [$block getInsts] {
  if { [string match AO22* [master_name $inst]] && [string match *trace_clock_mux* [$inst getName]] } {
    set trace_mux $inst
  }
}

# LEAF BUFFERS AMONG THEIR SINKS
# The tree builder placed some leaf buffers far from the registers that they
# drive: on top-route-7's tree, 58 leaf buffers stood more than 15 um from
# their sinks' centre, the worst 74 um (a BUFx16f at 123.7, 132.8 um driving
# six u_buffer.u_bank0.held_data flops at 60, 122 um, 57 ps of slew at TT on
# placement parasitics; 72.5 ps once routed in top-route-6, against 60).
# Each leaf buffer more than 10 um from its sinks' centre moves there, with
# the tree builder's dummy loads on its net, and the longer wire goes to
# its input net, which a trunk-level buffer drives with a few loads.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set sinks {}
  set loads {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if { [string match clkload* [$sink getName]] } {
      lappend loads $sink
    } elseif { [$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]] } {
      set leaf 0
      break
    } else {
      lappend sinks $sink
    }
  }
  if { !$leaf || ![llength $sinks] } {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr { $x / [llength $sinks] }]
  set y [expr { $y / [llength $sinks] }]
  lassign [$inst getLocation] buffer_x buffer_y
  if { abs($buffer_x - $x) + abs($buffer_y - $y) <= [ord::microns_to_dbu 10] } {
    continue
  }
  $inst setLocation $x $y
  foreach load $loads {
    $load setLocation $x $y
  }
  incr moved
}
detailed_placement
utl::info FLW 975 "Moved $moved leaf buffers to the centre of their sinks."

# LOCKUP LATCHES AMONG THEIR LEAF
# Scan stitching puts a lockup latch beside the first flop of its segment,
# which can be the far end of the leaf that clocks it. Each latch moves to
# the centre of its leaf's other sinks, since its scan wires are timed only
# in shift.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$clock_net getITerms] {
    if { [$iterm getInst] == $inst || ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if { $count > 0 } {
    $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
    incr moved
  }
}
detailed_placement
utl::info FLW 971 "Moved $moved lockup latches to the centre of their leaves."

# SCAN CLOCK
# scan_clk runs from its west pin to the three clock muxes and to each
# partition's scan_clk pin, and the tree builder gives these mux inputs and
# block pins no tree. On the port's own driver the net measured 235 fF and
# 0.8 ns of slew at SS. It gets a buffer at the port, a trunk along the
# spine with a tap between the two partition pins of each column, repeaters
# every 100 um and a buffer at each pin.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_loads [lmap iterm [$scan_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
set scan_root [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
foreach iterm $scan_loads {
  $iterm disconnect
}
set root_net [clock_buffer scan_clock_port $::env(CTS_ROOT_BUFFER) $scan_net $scan_root]

set columns {}
set branch 0
foreach iterm $scan_loads {
  lassign [$iterm getAvgXY] found x y
  set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if { [master_name [$iterm getInst]] == "trb_port" } {
    dict lappend columns [expr { round([lindex $point 0]) }] [list $iterm $point]
  } else {
    $iterm connect [clock_buffer scan_clock_pin_$branch $::env(CTS_ROOT_BUFFER) \
      [clock_route scan_clock_mux_$branch $root_net $scan_root $point] $point]
    incr branch
  }
}

set from $scan_root
set trunk_net $root_net
set tap 0
foreach column [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $column]
  set ys [lmap item $pins { lindex $item 1 1 }]
  set point [list [lindex $pins 0 1 0] [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
  set trunk_net [clock_buffer scan_clock_tap_$tap $::env(CTS_ROOT_BUFFER) \
    [clock_route scan_clock_trunk_$tap $trunk_net $from $point] $point]
  foreach item $pins {
    lassign $item iterm pin_point
    $iterm connect [clock_buffer scan_clock_pin_$branch $::env(CTS_ROOT_BUFFER) \
      [clock_route scan_clock_branch_$branch $trunk_net $point $pin_point] $pin_point]
    incr branch
  }
  set from $point
  incr tap
}
utl::info FLW 963 "Buffered scan_clk to [llength $scan_loads] pins through $tap spine taps."

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# An SRAM must see every edge, so it cannot share its bank register's gated
# leaf net. Each SRAM gets a clock buffer at its pin, fed from the ungated
# net ahead of that register's clock gate, and delay buffers ahead of it
# until it leads the register by 25 ps or less. The lead takes hold demand off the SRAM inputs
# and stays inside the skew window.
proc ungated_source { net } {
  set driver [signal_driver $net]
  while { $driver != "" } {
    set inst [$driver getInst]
    if { [string match ICG* [master_name $inst]] } {
      return [[$inst findITerm CLK] getNet]
    }
    if { ![is_buffer $inst] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    set driver [signal_driver $net]
  }
  return $net
}

set sram_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set sram_registers {}
dict for {name old_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set register [bank_register $sram]
  if { $register == "" } {
    utl::warn FLW 951 "$name has no bank register on its write data; it goes back on $old_net."
    $pin connect [$block findNet $old_net]
    continue
  }
  lassign [$pin getAvgXY] found x y
  set net [clock_buffer ${name}_clock [$sram_master getName] \
    [ungated_source [[$register findITerm CLK] getNet]] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  $pin connect $net
  dict set sram_registers $name $register
}
detailed_placement
estimate_parasitics -placement

set delays 0
for { set round 0 } { $round < 12 } { incr round } {
  set added 0
  dict for {name register} $sram_registers {
    set pin [sta::find_pin $name/clk]
    if { [trace_arrival $pin] >= [trace_arrival [sta::find_pin [$register getName]/CLK]] - 25.0 } {
      continue
    }
    set buffer [$block findInst ${name}_clock]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [$delay_master getName] -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [sta::find_pin ${name}_clock/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay_$round -net_name ${name}_delayed_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr delays $added
  detailed_placement
  estimate_parasitics -placement
}
set leads {}
dict for {name register} $sram_registers {
  lappend leads [expr { [trace_arrival [sta::find_pin [$register getName]/CLK]] - [trace_arrival [sta::find_pin $name/clk]] }]
}
set leads [lsort -real $leads]
utl::info FLW 952 [format "Gave %d SRAM clock pins their own buffers and %d delay buffers, leading their\
  bank registers by %.1f to %.1f ps at SS." [dict size $sram_registers] $delays [lindex $leads 0] [lindex $leads end]]

# PARTITION CLOCK TAPS
# Each partition's trc_clk pin must arrive earlier than the mean of the top's
# registers by the partition's own insertion delay, which its slow view
# gives as max_clock_tree_path. A view without that arc falls back on
# PARTITION_TRACE_LATENCY. A spine-centred branch of its own cost 300 ps
# from its feed, so each pin is instead tapped from the ungated tree net
# nearest to it that arrives early enough, through a buffer at the tap and
# repeaters to the pin. Delay buffers at the pins make up the rest.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *trb_port_slow.lib]
set insertion [view_insertion $view trc_clk]
if { $insertion == 0.0 } {
  lassign [dict get $::env(PARTITION_TRACE_LATENCY) slow] first last
  set insertion [expr { ($first + $last) / 2.0 }]
}
# The trunk's wide M6 and M7 wire is faster once routed than the placement
# estimate says, more so than the narrow taps to the partition pins, so the
# pins are aimed PARTITION_TAP_LEAD ahead of the balance point.
set insertion [expr { $insertion + $::env(PARTITION_TAP_LEAD) }]
set target [expr { [mean_arrival [register_clock_pins]] - $insertion }]

set loads [lsearch -all -inline -index 4 [ungated_clock_loads $trace_mux] 1]
dict for {name old_net} $::partition_clock_nets {
  set partition [$block findInst $name]
  lassign [[$partition findITerm trc_clk] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set box [$partition getBBox]
  set y [expr { $y > [ord::dbu_to_microns [expr { [$box yMin] + [$box yMax] }]] / 2 ? $y + 0.6 : $y - 1.2 }]
  set best ""
  set best_length 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach load $loads {
    lassign $load net arrival load_x load_y
    set length [expr { abs($x - $load_x) + abs($y - $load_y) }]
    # tap and pin buffers, then about 0.55 ps/um of repeated wire
    set estimate [expr { $arrival + 50.0 + 0.55 * $length }]
    if { $estimate <= $target && $length < $best_length } {
      set best $load
      set best_length $length
    }
    if { $estimate < $earliest_arrival } {
      set earliest $load
      set earliest_arrival $estimate
    }
  }
  if { $best == "" } {
    set best $earliest
  }
  lassign $best net arrival load_x load_y
  set tap_net [clock_buffer ${name}_clock_tap $::env(CTS_ROOT_BUFFER) $net [list $load_x $load_y]]
  set pin_net [clock_route ${name}_clock $tap_net [list $load_x $load_y] [list $x $y]]
  set pin_net [clock_buffer ${name}_clock_pin $::env(CTS_ROOT_BUFFER) $pin_net [list $x $y]]
  [$partition findITerm trc_clk] connect $pin_net
  utl::info FLW 959 [format "%s trc_clk tapped from %s at %.1f ps, %.1f um away." $name [$net getName] \
    $arrival [expr { abs($x - $load_x) + abs($y - $load_y) }]]
}
global_connect
detailed_placement
estimate_parasitics -placement

set partition_pins [get_pins u_port*/trc_clk]

# Each pin that arrives early gets one delay buffer a round until it is
# within 10 ps of the target.
set delays 0
for { set round 0 } { $round < 20 } { incr round } {
  set target [expr { [mean_arrival [register_clock_pins]] - $insertion }]
  set added 0
  foreach pin $partition_pins {
    if { $target - [trace_arrival $pin] <= 10.0 } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set iterm [[$block findInst $name] findITerm trc_clk]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [$delay_master getName] -net [[$iterm getNet] getName] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay_$round -net_name ${name}_trace_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr delays $added
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 956 [format "Partition trc_clk pins at %.1f ps mean at SS after %d delay buffers, target %.1f ps\
  (register mean less %.1f ps of partition insertion and lead)." [mean_arrival $partition_pins] $delays $target $insertion]
foreach pin $partition_pins {
  utl::info FLW 957 [format "%s at %.1f ps." [get_full_name $pin] [trace_arrival $pin]]
}

# PARTITION SCAN CLOCK PINS
# In shift the partitions' flops run on their scan_clk pins, and the top's on
# scan_clk through the trace clock mux and the trc_clk tree. Each partition's
# scan_clk pin gets delay buffers until scan_clk reaches it no earlier than
# its trc_clk pin, which the tree puts one partition insertion ahead of the
# top's registers. With the scan_clk tree alone, the partitions shifted about
# 300 ps ahead of the top, and the chains out of them missed hold at the
# lockup latches, as src_ready did at its port (-40 ps at FF).
# scan_clk is off the timer while the tree is built (pre_cts.tcl), so it is
# created again for these measurements. The repair below reads the whole
# constraints afresh.
if { [llength [get_clocks -quiet scan_clk]] == 0 } {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
}
# The pin keeps a BUFx4f of its own, and the delay cells go ahead of it. A
# BUFx2 delay buffer at the pin gave 0.359 ns of slew at SS in top-route-5.
set scan_delays 0
set pin_buffers {}
for { set round 0 } { $round < 30 } { incr round } {
  set added 0
  foreach pin [get_pins u_port*/scan_clk] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set target [trace_arrival [get_pins $name/trc_clk] scan_clk]
    set arrival [trace_arrival $pin scan_clk]
    if { $target == "" || $arrival == "" } {
      utl::error FLW 967 "No scan_clk arrival at $name/scan_clk or $name/trc_clk."
    }
    if { $target - $arrival <= 10.0 } {
      continue
    }
    set iterm [[$block findInst $name] findITerm scan_clk]
    lassign [$iterm getAvgXY] found x y
    if { ![dict exists $pin_buffers $name] } {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_scan_clock_pin -net_name ${name}_scan_clock
      dict set pin_buffers $name 1
      incr added
      continue
    }
    set pin_buffer [[signal_driver [$iterm getNet]] getInst]
    set loads [get_pins [$pin_buffer getName]/A]
    # A delay cell gave up to 130 ps at SS, so buffers do the rest.
    set master [expr { $target - $arrival > 160.0 ? "HB4xp67_ASAP7_75t_R" : [$delay_master getName] }]
    insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $loads]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_scan_clock_delay_$round -net_name ${name}_scan_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr scan_delays $added
  detailed_placement
  estimate_parasitics -placement
}
foreach pin [get_pins u_port*/scan_clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  utl::info FLW 964 [format "%s/scan_clk at %.1f ps, its trc_clk pin at %.1f ps, on scan_clk at SS." $name \
    [trace_arrival $pin scan_clk] [trace_arrival [get_pins $name/trc_clk] scan_clk]]
}
utl::info FLW 965 "Gave the partitions' scan_clk pins $scan_delays delay buffers."

# EARLY LEAVES
# The far partitions' last flops set the latest arrival, about 600 um of
# wire from the pin, and the leaves nearest the pin run up to 110 ps ahead of
# them. A leaf net whose registers arrive more than CLOCK_SKEW_WINDOW ahead
# gets a delay buffer a round ahead of its driver, as long as its latest
# register stays ahead of the partitions. The leaf buffer still drives the
# registers, since a small delay buffer on the leaf net itself gave clock
# pins up to 98 ps of slew at TT.
lassign [dict get $::env(PARTITION_TRACE_LATENCY) slow] first last
set latest 0.0
foreach pin $partition_pins {
  set latest [expr { max($latest, [trace_arrival $pin] + $last) }]
}
set leaf_master BUFx4f_ASAP7_75t_L
set delays 0
for { set round 0 } { $round < 10 } { incr round } {
  set leaves {}
  set top_latest 0.0
  foreach pin [register_clock_pins] {
    set arrival [trace_arrival $pin]
    if { $arrival == "" } {
      continue
    }
    set top_latest [expr { max($top_latest, $arrival) }]
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $leaves $net] } {
      dict set leaves $net [list $arrival $arrival]
    }
    lassign [dict get $leaves $net] low high
    dict set leaves $net [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }]]
  }
  set limit [expr { max($latest, $top_latest) }]
  set floor [expr { $limit - $::env(CLOCK_SKEW_WINDOW) }]
  set added 0
  dict for {net window} $leaves {
    lassign $window low high
    if { $low >= $floor || $high + 20.0 > $limit } {
      continue
    }
    set db_net [$block findNet $net]
    set driver [signal_driver $db_net]
    if { $driver == "" || ![is_buffer [$driver getInst]] } {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    set input_net [$input getNet]
    set loads [list [sta::find_pin [[$driver getInst] getName]/A]]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $leaf_master -net [$input_net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name leaf_delay_${round}_$added -net_name leaf_delayed_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr delays $added
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 962 [format "Gave early leaves %d delay buffers, window %.1f to %.1f ps at SS." $delays $floor $limit]

# SHIFT ARRIVAL OF THE HCLK AND TS_CLK TREES
# In shift the hclk and ts_clk trees take scan_clk through their muxes and
# are far shorter than the trc_clk tree, so their registers shifted about
# 400 ps ahead of the mean that the port budgets count from. Hold repair then
# strung 0.7 ns of buffers on hreadyout and hrdata, which broke their
# functional budget. Delay cells on each mux's scan_clk input bring the
# tree's mean on scan_clk within 20 ps of the mean of all registers.
set hold_delay_master HB4xp67_ASAP7_75t_R
set all_pins [register_clock_pins]
set scan_mean 0.0
set counted 0
foreach pin $all_pins {
  set arrival [trace_arrival $pin scan_clk]
  if { $arrival != "" } {
    set scan_mean [expr { $scan_mean + $arrival }]
    incr counted
  }
}
set scan_mean [expr { $scan_mean / max($counted, 1) }]
foreach {clock mux_pattern} {hclk *ahb_clock_mux* ts_clk *time_clock_mux*} {
  set tree_pins [lmap pin $all_pins { expr { [trace_arrival $pin $clock] != "" ? $pin : [continue] } }]
  set mux ""
  foreach inst [$block getInsts] {
    if { [string match AO22* [master_name $inst]] && [string match $mux_pattern [$inst getName]] } {
      set mux $inst
    }
  }
  set added 0
  for { set round 0 } { $round < 12 } { incr round } {
    set tree_mean 0.0
    set tree_count 0
    foreach pin $tree_pins {
      set arrival [trace_arrival $pin scan_clk]
      if { $arrival != "" } {
        set tree_mean [expr { $tree_mean + $arrival }]
        incr tree_count
      }
    }
    if { $mux == "" || $tree_count == 0 || $counted == 0 } {
      utl::error FLW 968 "No $clock registers on scan_clk, or no mux for them."
    }
    set tree_mean [expr { $tree_mean / $tree_count }]
    if { $scan_mean - $tree_mean <= 20.0 } {
      break
    }
    set input [$mux findITerm B1]
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $hold_delay_master -net [[$input getNet] getName] \
      -load_pins [sta::find_pin [$mux getName]/B1] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${clock}_scan_delay_$round -net_name ${clock}_scan_delayed
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 966 [format "%s tree at %.1f ps on scan_clk at SS after %d delay cells, all registers' mean %.1f ps." \
    $clock $tree_mean $added $scan_mean]
}

# SOURCE INPUTS
# A source input runs from its port through a buffer to a register at the
# partition pin, and the partition's src_clk tree puts about 130 ps of hold
# demand on it at FF, or over 1 ns against scan_clk in shift. That demand is
# settled in the budget between the levels, so hold repair must not string
# buffers along these nets. They are left untouched.
set untouched 0
foreach inst [$block getInsts] {
  if { [master_name $inst] != "trb_port" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ![regexp {^src_(data|valid)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    while { $net != "NULL" } {
      $net setDoNotTouch 1
      incr untouched
      set driver [signal_driver $net]
      if { $driver == "" || ![is_buffer [$driver getInst]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
utl::info FLW 958 "Left $untouched nets into the partitions' source pins untouched."

# HOLD CELLS
# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67 too,
# and BUFx2 chains then took 15% of the area. The hold buffers are freed for
# the repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# REPAIR AFTER THE TREE
# As the partition's common step does it (flow/common/post_cts.tcl), with
# the constraints read afresh now that the tree is built, but with the
# parasitics annotated before them (mode_sdc.tcl), so that the port budgets
# count from the mean arrival on the placement estimate. Read before them,
# on top-route-14's final database at SS, the mean of trc_clk came out at
# 288.0 ps, against 639.2 ps on the placement estimate, and the budgets
# counted from a register near the first figure.
source $::env(MODE_SDC_TCL)
set ::clock_tree_built 1
read_flow_constraints $::env(CONSTRAINTS_SDC) { estimate_parasitics -placement }
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
