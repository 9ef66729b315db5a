# Parasitics of the routed database for the ECO stage. extract_parasitics drops the router's
# patch wires from the database in memory, so it runs in a session of its own that writes
# only the SPEF, and the ECO session reads that on the untouched database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
