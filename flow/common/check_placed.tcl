source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc
set failures 0

# CONSTRAINTS THAT MATCH NOTHING
# The committed constraints are read again, since the stage's own copy was
# written by the timer and no longer names what it could not find.
sta::clear_sta
utl::teeStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|no valid objects|matched no} $sdc_log]
puts "constraints matching nothing: $unmatched"
incr failures $unmatched

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $setup_log -> unconstrained
puts "unconstrained endpoints: $unconstrained"
incr failures $unconstrained

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [[$macro getBBox] getBox]
  lassign [$macro getOrigin] x y
  set name [$macro getName]
  if { ![$macro isFixed] } {
    puts "macro $name is not fixed"
    incr illegal
  }
  if { ![$core contains $box] } {
    puts "macro $name lies outside the core"
    incr illegal
  }
  if { $x % $grid || $y % $grid } {
    puts "macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if { $other != $macro && [$box overlaps [[$other getBBox] getBox]] } {
      puts "macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
puts "macros: [llength $macros], illegal: $illegal"
incr failures $illegal

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr unconnected
    }
  }
}
# Before detailed placement the cells are off their rows, so only the grid
# itself is traced.
set grid_args {}
if { [string compare $::env(CHECK_STAGE) 3_4] < 0 } {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    if { [catch { check_power_grid -net [$net getName] {*}$grid_args } message] } {
      puts "supply net [$net getName]: $message"
      incr unconnected
    }
  }
}
puts "unconnected supply pins and nets: $unconnected"
incr failures $unconnected

if { $failures > 0 } {
  puts "FLOW CHECKS FAILED: $failures"
  exit 1
}
puts "FLOW CHECKS PASSED"
