# SHIFT CLOCKS
# The tree builder stops on a second clock at a pin (CTS-0114), so the shift
# clocks are removed for the tree. They return when the repair after the tree
# reads the constraints again.
delete_clock [get_clocks $::env(SHIFT_CLOCKS)]
