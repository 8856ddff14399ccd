# openroad takes no arguments, so the inputs come from the environment:
# HANDOFF_DESIGN (.odb), HANDOFF_CORNER (slow, typ or fast), HANDOFF_LIBS,
# HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_WORK for the constraints' copy,
# HANDOFF_LIBERTY for the timing model and HANDOFF_LEF for the abstract
# (empty to write none).
set corner $::env(HANDOFF_CORNER)
foreach name {HANDOFF_DESIGN HANDOFF_SPEF HANDOFF_SDC} {
  if { ![file isfile $::env($name)] } {
    error "views: missing $::env($name)"
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  if { ![file isfile $lib] } {
    error "views: missing $lib"
  }
}

# CONSTRAINTS WITHOUT DRIVERS
# As for the partition's abstract: the timing model counts an input's
# driving cell into every arc, so the views are written from a copy of the
# constraints without set_driving_cell.
set committed [open $::env(HANDOFF_SDC)]
set lines [split [read $committed] "\n"]
close $committed
set sdc $::env(HANDOFF_WORK)/views_$corner.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# LOAD
suppress_message STA 1212
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_clock_latency -source 0 [all_clocks]

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model and misses the loads set later. Reading the SPEF again
# clears it, as sign-off does.
read_spef $::env(HANDOFF_SPEF)

# SHIFT ARCS
# In shift every scan flop takes SI and every clock gate passes its clock,
# so the scan clocks check neither the flops' D pins nor the gates' enables,
# as in the partition's abstract.
if { [llength [get_clocks -quiet scan_clk*]] } {
  set capture_pins [concat \
    [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]]
  set_false_path -to [get_clocks scan_clk*] -through $capture_pins
}

report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -scene $corner $::env(HANDOFF_LIBERTY)
if { $::env(HANDOFF_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "views complete: $corner"
