# Extraction of the clock-layer ECO's result, for the closing ECO

# As the other extractions of the routed top, this session writes only the
# SPEF, since extraction drops the router's patches from the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_clock.odb 5_9_clock.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_9_clock.spef
puts "Routed parasitics of the clock-layer ECO written to $::env(RESULTS_DIR)/5_9_clock.spef"
