# PARASITICS OF THE ROUTED DATABASE
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
file delete $::env(DESIGN_NAME).totCap
