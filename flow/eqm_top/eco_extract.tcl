# Extraction of the first ECO round's routed result, for the second round

# As the extraction of the detailed route (route_extract.tcl), this
# session writes only the SPEF, since extraction drops the router's patches
# from the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_5_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
puts "Routed parasitics of the first ECO round written to $::env(RESULTS_DIR)/5_5_eco.spef"
