# eqm_top timing view of one corner

# Load the kit's libraries of this corner and the partition's view of it
# Load this corner alone, because a session with several corners writes the
# slow corner's delays into the fast view too.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set label $::env(VIEW_CORNER)
set link_lib $::env(VIEW_LINK_LIB)
if {![file isfile $link_lib]} {
    error "Timing view $label: no partition view of this corner ($link_lib)"
}
foreach file [concat $::env($::env(VIEW_KIT_CORNER)_NLDM_LIB_FILES) $link_lib] {
    puts "Timing view $label reads [file tail $file]"
    read_liberty $file
}

# Read the routed top and its parasitics
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/views.sdc

# Write the view
set out [file join $::env(VIEW_DIR) eqm_top_$label.lib]
write_timing_model -library_name eqm_top_$label $out
puts "Timing view $label ($::env(VIEW_KIT_CORNER) libraries) written to $out"
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# Write the constraints of each mode
# Each mode's file replaces every command read before it.
foreach mode $::env(VIEW_MODES) {
    read_sdc $::env(TOP_FLOW)/$mode.sdc
    set out [file join $::env(VIEW_DIR) eqm_top_$mode.sdc]
    write_sdc -no_timestamp $out
    puts "Constraints of mode $mode written to $out"
}
