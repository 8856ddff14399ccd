source $::env(SCAN_TCL)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out

# Cells added by placement and the stitch have no supply yet.
global_connect

# The exceptions on the lockup latches match only once the latches exist, so
# the constraints are read afresh after the stitch.
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
