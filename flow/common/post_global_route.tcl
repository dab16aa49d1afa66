# Clock layers after global routing

# Count the guides of some nets by layer
proc link_guide_layers {nets} {
  set count [dict create]
  foreach net $nets {
    foreach guide [$net getGuides] {
      dict incr count [[$guide getLayer] getName]
    }
  }
  return [lsort -stride 2 -index 0 $count]
}

puts "Clock layers: trunk guides before, by layer: [link_guide_layers $::link_trunk_nets]"
puts "Clock layers: leaf guides before, by layer: [link_guide_layers $::link_leaf_nets]"

# Route the trunk nets again, alone, on M5-M6
# The global router gives the clock range only to a clock net that reaches
# no register clock pin, and it counts the clock pin of a clock gate as one,
# so the nets that feed clock gates take the signal range in the first pass.
# Trunk nets that feed buffers alone still took M4 beside some pins there.
# With both ranges at M5-M6, M2 to M4 keep only the via stacks at the pins.
set_routing_layers -signal M5-M6 -clock M5-M6
foreach net $::link_trunk_nets {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 50 -allow_congestion -verbose

# Route the leaf nets again, alone, on M2-M4
# The router keeps the nets of one pass on its list for the next, so the
# trunk nets are marked special while the leaves are routed, which makes the
# router pass them over and keep their guides.
foreach net $::link_trunk_nets {
  $net setSpecial
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M4 -clock $::env(MIN_ROUTING_LAYER)-M4
foreach net $::link_leaf_nets {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 50 -allow_congestion -verbose
foreach net $::link_trunk_nets {
  $net clearSpecial
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# Check the rule on the guides
source $::env(LINK_COMMON)/clock_guides.tcl

# Estimate the slew at the register and RAM clock pins on the leaf routes
# Only the leaf nets of the last pass have routes in the router now, so the
# trunk nets carry no wire here and the figure is for the leaves alone.
estimate_parasitics -global_routing
set worst 0.0
set worst_pin ""
set over 0
foreach net $::link_leaf_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || (![$master isBlock] && [[$iterm getMTerm] getName] ne "CLK")} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > 55.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "Clock layers: leaf clock pin slew at slow on the guides %.1f ps at %s, %d pins over 55 ps" $worst $worst_pin $over]
