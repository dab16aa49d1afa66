# Top routing rules before global routing

source $::env(LINK_COMMON)/padding.tcl
source $::env(TOP_FLOW)/net_names.tcl
source $::env(TOP_FLOW)/clock_layers.tcl

# Charge the pin layers for pin access
# The top's own floorplan run never set the platform's adjustment, so the
# global router counted every track as free (no reduction in its resource
# table). It put 357 mm of guides on M2 and 290 mm on M4 against 38 mm on M5
# and 106 mm on M6 (run 2026-12-25-top-route), and the detailed router could
# not reach the pins under them in the release box. M2 now keeps close to
# half its tracks for pin access, so that through wires take M4 and M6. M3
# to M7 keep nearly all of theirs: charged 0.5 on M3 and 0.15 above, the
# channels lost the vertical tracks that the edge strips' wires need, and
# those wires went over the partitions on M7, where the router counts no
# vertical track in some columns (total overflow 19,015 after five passes,
# run 2026-12-25-top-release-box). A region adjustment over the spine on top
# of these wrapped the router's capacities round to ten times the tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.1

# Keep the clock tree out of the global route's repair
# Its setup repair swapped 15 clock buffers of the third layout to SLVT
# (run 2026-12-26-top-balanced-tree), which made their regions early by an
# amount that the tree's balance never saw. The drivers of every trunk and
# leaf net are held for the repair and released after it
# (post_global_route.tcl), so that the routed ECO can still size them.
# Clock gates are not held; their own kind is kept from the repair by the
# list of cells it may not use.
set ::top_clock_cells {}
foreach net [concat $::top_trunk_nets $::top_leaf_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        # A clock gate stays free: its enable and scan enable are signal
        # pins, and the repair stops (RSZ-3006) where it cannot buffer
        # before a held load.
        set signal_input 0
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ne "CLOCK"} {
                set signal_input 1
            }
        }
        if {$signal_input} continue
        $inst setDoNotTouch 1
        lappend ::top_clock_cells $inst
    }
}
puts "Clock layers: [llength $::top_clock_cells] clock drivers held through the repair"
