source $::env(SCAN_TCL)

# SCAN FLOPS
swap_scan_flops $::env(SCAN_ENABLE_PORT)

# Exceptions on the replaced flops lost their objects, so the constraints are
# read afresh onto the scan flops.
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
