# eqm_top constraints for the timing views

if {[info exists ::env(TOP_FLOW)]} {
    set views_dir $::env(TOP_FLOW)
} else {
    set views_dir [file dirname [file normalize [info script]]]
}

# Read the functional constraints without driving cells
# Silence set_driving_cell while func.sdc is read, because interface.sdc sets
# the drivers unconditionally and write_timing_model would count the driver's
# delay into every arc from an input.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source $views_dir/func.sdc
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
