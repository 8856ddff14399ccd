source $::env(COMMON_PRE_CTS_TCL)

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, about M2. The tree is
# routed on M4 to M6, so it is built and timed with M5's resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# SOURCE CLOCK MUX
# The mux wrapper's AO22x1 gave the root buffer a 140 ps slew. Its x2 of the
# same function and Vt drives the root instead, and the wrapper's fixed cells
# in the top row close up again around the wider cell.
foreach iterm [[[$block findBTerm src_clk] getNet] getITerms] {
  set mux [$iterm getInst]
  if { ![string match AO22x1_* [[$mux getMaster] getName]] } {
    continue
  }
  set stronger [regsub {x1_} [[$mux getMaster] getName] {x2_}]
  $mux swapMaster [$db findMaster $stronger]
  set prefix [string range [$mux getName] 0 [string last . [$mux getName]]]
  set wrapper {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend wrapper [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set wrapper [lsort -integer -index 0 $wrapper]
  lassign [[lindex $wrapper 0 1] getLocation] x y
  foreach item $wrapper {
    set inst [lindex $item 1]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }
  utl::info FLW 960 "[$mux getName] is now $stronger."
}

# CLOCK GATES AT THEIR REGISTERS
# Synthesis gives each enable one gate, which clocks 32 to 301 registers,
# and global placement leaves it beside its enable logic, up to 33 um from
# them. The tree builder then balances subtrees of two and three levels
# against each other and misses by 90 ps. Each gate is therefore cloned until
# no copy clocks more than CLOCK_GATE_FANOUT registers, split by halving the
# group across its longer side, and every copy sits at the centre of its own
# registers.
proc split_group { insts limit } {
  if { [llength $insts] <= $limit } {
    return [list $insts]
  }
  set x_values {}
  set y_values {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend x_values $x
    lappend y_values $y
  }
  set x_values [lsort -integer $x_values]
  set y_values [lsort -integer $y_values]
  set width [expr { [lindex $x_values end] - [lindex $x_values 0] }]
  set height [expr { [lindex $y_values end] - [lindex $y_values 0] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] $axis] $inst }]]
  set half [expr { [llength $keyed] / 2 }]
  set first [lmap item [lrange $keyed 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set second [lmap item [lrange $keyed $half end] { lindex $item 1 }]
  return [concat [split_group $first $limit] [split_group $second $limit]]
}

set limit $::env(CLOCK_GATE_FANOUT)
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] != $gate } {
      lappend registers [$iterm getInst]
    }
  }
  set index 0
  foreach group [split_group $registers $limit] {
    set copy $gate
    if { $index > 0 } {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      [$copy findITerm GCLK] connect $net
      foreach register $group {
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
      }
      $copy setPlacementStatus PLACED
      incr copies
    }
    set x 0
    set y 0
    foreach register $group {
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set count [llength $group]
    set size [expr { $count >= 24 ? 2 : 1 }]
    $copy swapMaster [$db findMaster [regsub {ICGx\d+_} [[$copy getMaster] getName] "ICGx${size}_"]]
    $copy setLocation [expr { $x / $count }] [expr { $y / $count }]
    incr index
  }
}
utl::info FLW 961 "Split [llength $gates] clock gates into [expr { [llength $gates] + $copies }] at their registers."
detailed_placement
