source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_tns
report_wns
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1

# HOLD AT THE FAST CORNER
report_wns -min
report_tns -min
report_checks -scenes fast -path_delay min -group_path_count 2 -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
  if { [regexp {^(SDFH|DFF|DLL)} [$master getName]] } {
    incr flops
  }
  if { [string match ICG* [$master getName]] } {
    incr gates
  }
}
puts "cells $cells, sequential $flops, clock gates $gates"
dict for {vt count} $vt_count {
  puts [format "Vt %-2s %6d cells, %.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
}
report_design_area
