# REPAIR AFTER THE TREE
# The constraints are read afresh with the tree built, so that the port
# budgets count from the propagated clock arrival at the registers. Reading
# them over the old ones left the shift clocks outside their clock groups.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
