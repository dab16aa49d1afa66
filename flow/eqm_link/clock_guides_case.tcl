# Clock guide check on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(LINK_SDC)
source $::env(LINK_COMMON)/clock_layers.tcl

# Apply the edit of a bad case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

source $::env(LINK_COMMON)/clock_guides.tcl
