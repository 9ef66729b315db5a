# parasitics of the patched database, in a session of their own because extraction drops
# the router's patch wires from the database it reads
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_1_patch.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_2_patch.spef
