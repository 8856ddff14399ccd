source $::env(COMMON_PRE_CTS_TCL)

# SRAM CLOCK PINS
# The tree builder would hang the SRAMs on a macro tree of their own, clocked
# well ahead of their bank input registers. Their clock pins leave the tree
# here and join the leaf net of their bank register once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 950 "Took [dict size $::sram_clock_nets] SRAM clock pins off the tree."

# CLOCK TRUNK
if { $::env(CLOCK_TRUNK) } {
  source $::env(CLOCK_TRUNK_TCL)
}
