# SCAN ORDER BY LEAF
source $::env(SCAN_REORDER_TCL)
reorder_scan_chains $::env(SCAN_CHAINS) scan_in scan_out
detailed_placement
global_connect

# REPAIR AFTER THE TREE
source $::env(COMMON_POST_CTS_TCL)
