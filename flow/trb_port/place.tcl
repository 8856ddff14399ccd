source $::env(SCAN_TCL)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out

# Cells added by placement and the stitch have no supply yet.
global_connect
estimate_parasitics -placement
