source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc
estimate_parasitics -placement
set with_tree [string match 4_* $::env(VIEW_SOURCE)]
if { $with_tree } {
  set_propagated_clock [all_clocks]
}

# The model would otherwise count the driving cell of every input into its
# arcs, which hides hold at the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# ONE CORNER A SESSION
# With two corners loaded, the fast view gets the slow clock-to-output.
set corner $::env(CORNERS)
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# CLOCK TREE PATHS
# Before the tree every clock pin of a domain hangs on one unbuffered net,
# whose 2 to 5 ns would enter the model as the partition's clock latency. The
# view then leaves the clock tree paths out, as if the tree were ideal.
if { !$with_tree } {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if { $depth == 0 && [string match "*timing() \{*" $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if { $depth == 0 && ![string match "*_clock_tree_path*" [join $group]] } {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
