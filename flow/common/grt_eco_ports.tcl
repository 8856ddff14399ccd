# PORTS BEFORE GLOBAL ROUTE
# The ECO's renaming and port buffers, made by odb ahead of the flow's global
# route so that it routes them. Made after it, they stopped the router's
# incremental update (EST-0104).
source [file join [file dirname [info script]] eco_steps.tcl]
set before [eco_cells]
eco_rename
eco_port_buffers
eco_legalize $before
