source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/eco_names.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own and the
# ECO stage only reads its SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_in.spef
