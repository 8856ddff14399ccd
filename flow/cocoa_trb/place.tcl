source $::env(SCAN_TCL)
source $::env(TOP_SCAN_TCL)

# CLOCK MUXES AT THEIR PINS
# Each clock mux moves to the port of its functional clock, so that trc_clk
# starts its trunk at the southwest corner. Legalization follows.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match AO22* [master_name $inst]] } {
    continue
  }
  if { ![string match *clock_mux* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm A1] getNet]
  set driver [signal_driver $net]
  while { $driver != "" && [is_buffer [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [signal_driver $net]
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } {
    continue
  }
  lassign [[lindex $bterms 0] getFirstPinLocation] found x y
  foreach cell [list $inst [[signal_driver [[$inst findITerm A2] getNet]] getInst]] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 943 "[$inst getName] moved to its pin [[lindex $bterms 0] getName]."
}

# BANK INPUT REGISTERS
# Global placement pulls a bank's input register toward the lanes, as far as
# the next bank's channel. Each of its flops moves into its own bank's
# channel, 2.5 um from the macro edge and level with the SRAM pin that it
# drives through at most two buffers or inverters. Legalization follows.
proc driven_sram_pin { flop } {
  set net [[$flop findITerm QN] getNet]
  for { set depth 0 } { $depth < 3 && $net != "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [master_name $inst] == "fakeram_256x64" } {
        return $iterm
      }
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [master_name $inst]] } {
        set next [[output_pin $inst] getNet]
      }
    }
    set net $next
  }
  return ""
}

set offset [ord::microns_to_dbu 2.5]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match u_buffer.u_bank* [$inst getName]] || ![string match SDFH* [master_name $inst]] } {
    continue
  }
  set pin [driven_sram_pin $inst]
  if { $pin == "" } {
    continue
  }
  set sram [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  if { [$pin_box xMin] > ([$sram xMin] + [$sram xMax]) / 2 } {
    set x [expr { [$sram xMax] + $offset }]
  } else {
    set x [expr { [$sram xMin] - $offset - [[$inst getMaster] getWidth] }]
  }
  $inst setLocation $x [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  incr moved
}
utl::info FLW 944 "Moved $moved bank register flops into their channels."

# SCAN CHAINS
stitch_top_segments scan_out
estimate_parasitics -placement
