# ECO EXTRACTION
# extract_parasitics drops the router's patch wires from the database in
# memory, so a session that extracts must not write the database. The
# extraction therefore runs in a session of its own, which writes only the
# SPEF (ECO_SPEF) of the database named by ECO_DB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
