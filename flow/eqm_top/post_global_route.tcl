# Top clock leaf layers after global routing

# Count the guides of some nets by layer
proc top_guide_layers {nets} {
    set count [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] { dict incr count [[$guide getLayer] getName] }
    }
    return [lsort -stride 2 -index 0 $count]
}

# Release the clock drivers held through the repair (route_rules.tcl)
foreach inst $::top_clock_cells { $inst setDoNotTouch 0 }
puts "Clock layers: [llength $::top_clock_cells] clock drivers released"

puts "Clock layers: trunk guides before, by layer: [top_guide_layers $::top_trunk_nets]"

# Route the trunk nets again, alone, on M5-M6
# The global router gives the clock range only to nets that reach no
# register, and it counts a clock gate as one, so the region nets that feed
# gates took the signal layers in the first pass (8,353 trunk guides below
# M5 in run 2026-12-25-top-route). With both ranges at M5-M6, M2 to M4 keep
# only the via stacks at the pins.
set_routing_layers -signal M5-M6 -clock M5-M6
foreach net $::top_trunk_nets { grt::add_net_to_route $net }
global_route -congestion_iterations 50 -allow_congestion

# Route the leaf nets again, alone, on M2-M4
# The router keeps the nets of one pass on its list for the next, so the
# trunk nets are marked special while the leaves are routed.
puts "Clock layers: leaf guides before, by layer: [top_guide_layers $::top_leaf_nets]"
foreach net $::top_trunk_nets { $net setSpecial }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M4 -clock $::env(MIN_ROUTING_LAYER)-M4
foreach net $::top_leaf_nets { grt::add_net_to_route $net }
global_route -congestion_iterations 50 -allow_congestion
foreach net $::top_trunk_nets { $net clearSpecial }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# Check the rule on the guides
puts "Clock layers: trunk guides by layer: [top_guide_layers $::top_trunk_nets]"
puts "Clock layers: leaf guides by layer: [top_guide_layers $::top_leaf_nets]"
set low 0
foreach net $::top_trunk_nets {
    foreach guide [$net getGuides] { if {[[$guide getLayer] getRoutingLevel] < 5} { incr low } }
}
set high 0
foreach net $::top_leaf_nets {
    foreach guide [$net getGuides] { if {[[$guide getLayer] getRoutingLevel] > 4} { incr high } }
}
puts "Clock layers: $low trunk guides below M5, $high leaf guides above M4"
if {$high} {
    utl::error FLW 961 "$high guides of clock leaf nets lie above M4"
}
