# eqm_top constraints for the flow

# The functional constraints with scan_en free, read by placement, the clock
# tree and routing.
set top_flow_mode 1
if {[info exists ::env(TOP_FLOW)]} {
    source $::env(TOP_FLOW)/func.sdc
} else {
    source [file join [file dirname [file normalize [info script]]] func.sdc]
}

# scan_en changes only with the chains stopped, between shift and capture,
# so its setup to the scan flops is not a one-cycle path. Without this the
# repair buffers its 7,000 loads against 660 ps. Hold stays checked.
set_false_path -setup -from [get_ports scan_en]

# Clock gates before the tree
# A split clock gate drives its registers through a buffer level at most, so
# its clock pin leads them by about 80 ps on the built tree. Placement and its
# repair see the gates that early; the tree's own arrivals replace this once
# it is built.
if {![info exists ::clock_tree_built]} {
    set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == CLK"]
    if {[llength $gate_clocks]} {
        set_clock_latency -80 $gate_clocks
    }
}
