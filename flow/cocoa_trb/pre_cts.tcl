source $::env(COMMON_PRE_CTS_TCL)
source $::env(SCAN_TCL)

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, about M2. The tree is
# routed on M6 and M7, so it is built and timed with M6's resistance.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_muxes { } {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match AO22* [master_name $inst]] && [string match *clock_mux* [$inst getName]] } {
      lappend muxes $inst
    }
  }
  return $muxes
}

# CLOCK MUXES
# The wrapper's AO22x1 drives the root buffer with a slow edge, so each mux
# becomes the SLVT x2. The tree builder would move a mux to the centre of its
# sinks, away from its pin, so the muxes stay FIRM until the tree is built.
foreach mux [clock_muxes] {
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  $mux setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The tree builder would hang the SRAMs on a macro tree of their own, clocked
# well ahead of their bank input registers. Their clock pins leave the tree
# here and join the leaf net of their bank register once it is built.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if { [master_name $inst] != "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 950 "Took [dict size $::sram_clock_nets] SRAM clock pins off the tree."

# PARTITION CLOCK PINS
# A partition's trc_clk pin must lead the top's registers by the partition's
# own insertion delay, which the tree builder does not honour. The pins
# leave the tree here and are tapped from it once it is built.
set ::partition_clock_nets {}
foreach inst [$block getInsts] {
  if { [master_name $inst] != "trb_port" } {
    continue
  }
  set pin [$inst findITerm trc_clk]
  dict set ::partition_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 955 "Took [dict size $::partition_clock_nets] partition clock pins off the tree."

# CLOCK GATES AT THEIR REGISTERS
# Synthesis gives each enable one gate, and the bank and lane gates clock up
# to 512 registers across the spine. Each gate is cloned until no copy
# clocks more than CLOCK_GATE_FANOUT registers, halving the group across its
# longer side, and each copy sits at the centre of its registers.
proc split_group { insts limit } {
  if { [llength $insts] <= $limit } {
    return [list $insts]
  }
  set x_values [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set y_values [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
  set width [expr { [lindex $x_values end] - [lindex $x_values 0] }]
  set height [expr { [lindex $y_values end] - [lindex $y_values 0] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] $axis] $inst }]]
  set half [expr { [llength $keyed] / 2 }]
  set first [lmap item [lrange $keyed 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set second [lmap item [lrange $keyed $half end] { lindex $item 1 }]
  return [concat [split_group $first $limit] [split_group $second $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [master_name $inst]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {
    if { [$iterm getInst] == $gate } { continue }
    $iterm getInst
  }]
  set index 0
  foreach group [split_group $registers $::env(CLOCK_GATE_FANOUT)] {
    set copy $gate
    if { $index > 0 } {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      [$copy findITerm GCLK] connect $net
      foreach register $group {
        foreach iterm [$register getITerms] {
          if { [$iterm getNet] == $gated_net } {
            $iterm disconnect
            $iterm connect $net
          }
        }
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
    $copy setLocation [expr { $x / $count }] [expr { $y / $count }]
    incr index
  }
}
utl::info FLW 954 "Split [llength $gates] clock gates into [expr { [llength $gates] + $copies }] at their registers."

# The clock path is about 600 um of wire from the southwest pin to the far
# sinks, and SLVT takes some 15% off each stage. The gates and the tree
# buffers are SLVT, a few hundred cells against the 32% limit.
foreach inst [$block getInsts] {
  if { [string match ICG* [master_name $inst]] } {
    $inst swapMaster [$db findMaster $::env(CLOCK_GATE_TREE_CELL)]
  }
}
detailed_placement

# CLOCK TRUNK
if { $::env(CLOCK_TRUNK) } {
  source $::env(CLOCK_TRUNK_TCL)
}
