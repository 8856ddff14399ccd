source $::env(SCAN_TCL)

# Clock net of the register that drives an SRAM's write data
proc bank_register_clock { sram } {
  foreach iterm [$sram getITerms] {
    if { ![string match wd_in* [[$iterm getMTerm] getName]] } {
      continue
    }
    set driver [signal_driver [$iterm getNet]]
    while { $driver != "" && [regexp {^(BUF|INV|HB)} [master_name [$driver getInst]]] } {
      set driver [signal_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if { $driver != "" && [string match SDFH* [master_name [$driver getInst]]] } {
      return [[[$driver getInst] findITerm CLK] getNet]
    }
  }
  return ""
}

# SRAM CLOCK PINS
set block [ord::get_db_block]
dict for {name old_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set net [bank_register_clock $sram]
  if { $net == "" } {
    utl::warn FLW 951 "$name has no bank register on its write data; it goes back on $old_net."
    set net [$block findNet $old_net]
  }
  [$sram findITerm clk] connect $net
}
utl::info FLW 952 "Joined [dict size $::sram_clock_nets] SRAM clock pins to their bank registers' leaf nets."

# REPAIR AFTER THE TREE
source $::env(COMMON_POST_CTS_TCL)
