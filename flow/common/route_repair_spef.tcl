# Parasitics of the routed database for the routed repair (route_repair.tcl)
#
# The extraction rewrites the wires of the database it runs on: a detailed route after it,
# in the same session, broke 47 nets that had been clean (a trial on the flow's small
# example design). This session extracts and writes the parasitics only, and the repair
# reads them on a fresh copy of the database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_route_repair.spef
puts "Route repair: parasitics written to 5_5_route_repair.spef"
