# Closing ECO on the routed top
#
# After both ECO rounds and the clock-layer ECO, sign-off of the fifth
# layout read one signal pin over the slew limit (_53616_/A1, 353.9 ps at
# SS against 320, at the far end of a 155 um wire from the ECO buffer
# eco_wire23912) and two register clock pins over 60 ps at TT
# (g_link[4].reset_copy_n, 70.6 ps, 55 um from its BUFx16f leaf driver;
# run 2026-12-29-top-fifth-layout). This stage buffers such pins on the
# routed database and routes only the nets that it changes:
#   signal  each net with a load over TOP_CLOSE_SLEW ps (slow, routed)
#           gets one buffer for its far loads at the middle of its route,
#           as in the ECO's step for long routed wires
#   clock   each leaf net with register clock pins over
#           TOP_CLOSE_CLOCK_SLEW ps (slow, routed) gets one buffer of the
#           tree's delay cell for those pins, at the point of its route
#           halfway to them; the leaf driver keeps its cell, so that no
#           trunk net is routed again
# The ECO reads no TT corner, so the clock limit is set at slow. The pin
# that sign-off read at 70.6 ps at TT reads 76.2 ps here, so 60 ps at TT
# is near 65 ps at slow. Buffers on clock pins move their clock later, so
# setup and hold are repaired after them, without margin, on estimates for
# the nets that changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_clock.odb 5_9_clock.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the ECO's procedures without running its steps
set stream [open $::env(TOP_FLOW)/eco.tcl]
set command ""
set wanted {top_eco_slack top_eco_summary top_eco_db_inst top_eco_db_net top_eco_sta_pin top_eco_pin_xy
  top_eco_wire_length top_eco_wire_point top_eco_net_unchanged top_eco_routed_wires top_eco_delay top_eco_pin_slack
  top_eco_nets_over top_eco_set_wire_type top_eco_route}
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc (\w+) } $command -> name] && [lsearch -exact $wanted $name] >= 0} {
      eval $command
    } elseif {[regexp {^set ::top_eco_(sizes|joined) } $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream
foreach name $wanted {
  if {[info procs $name] eq ""} {
    utl::error FLW 990 "close ECO: the ECO script no longer defines $name"
  }
}
source $::env(TOP_FLOW)/trunk.tcl
source $::env(TOP_FLOW)/clock_layers.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed wires
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $::env(RESULTS_DIR)/5_9_clock.spef
}
est::set_parasitics_src placement
top_eco_summary "closing, before"

# Record every cell and net as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wired [dict create]
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
global_route -start_incremental

# Report the pins over the limits of the constraints
report_check_types -max_slew -max_capacitance -violators

# Buffer the far loads of slow signal nets
# Nets on failing setup paths are left to the ECO rounds, so the length
# limit of that part of the step is out of reach.
top_eco_routed_wires $before $::env(TOP_CLOSE_SLEW) 1000000 $::env(TOP_ECO_WIRE_BUFFER)

# Buffer the slow clock pins of each leaf net
set leaf_over [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "eqm_link"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(TOP_CLOSE_CLOCK_SLEW)} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 991 "close ECO: clock pin [get_full_name $pin] has no single driver"
  }
  puts [format "close ECO: clock pin %s %.1f ps under %s" [get_full_name $pin] $slew [get_full_name $driver]]
  dict lappend leaf_over [get_full_name $driver] $pin
}
set clock_buffers 0
dict for {driver_name pins} $leaf_over {
  set driver [get_pins $driver_name]
  set net [top_eco_db_net [get_full_name [get_nets -of_objects $driver]]]
  lassign [top_eco_pin_xy $driver] dx dy
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [top_eco_pin_xy $pin] px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  lassign [top_eco_wire_point $net $dx $dy $cx $cy] px py
  if {$px eq ""} {
    utl::error FLW 992 "close ECO: leaf net [$net getName] has no wire to put a buffer on"
  }
  insert_buffer -net [get_full_name [get_nets -of_objects $driver]] -buffer_cell $::top_delay_buffer -load_pins $pins \
      -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] -buffer_name clk_close -net_name clk_close_net
  incr clock_buffers
}
foreach net [$block getNets] {
  if {[string match clk_close_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "close ECO: $clock_buffers leaf nets with clock pins over $::env(TOP_CLOSE_CLOCK_SLEW) ps get a buffer for them"
top_eco_summary "closing, buffered, placement estimates for changed nets"

# Delay the clock of gates whose enable is close to failing
# Sign-off read the enable of _54170__clone1 at -5.6 ps after the stage
# before this one, where the flow's extraction read no failing path. Its
# data path crosses the die through six long-wire buffers, and the second
# ECO round's setup repair had left it at +1.4 ps on its estimates. Each
# gate within TOP_CLOSE_GATE_MARGIN ps of failing at slow gets one delay
# buffer ahead of its clock input, where the paths that its registers
# launch keep that margin past the buffer's delay (18 ps at slow), the
# enable keeps its hold past the same delay taken at fast, and its
# registers stay below the latest register arrival of the top. The hold
# of the paths into its registers is left to the hold repair below, whose
# buffers go on those paths and not on the enable's.
set step 18.0
set margin $::env(TOP_CLOSE_GATE_MARGIN)
set latest 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "eqm_link" || [string match ICG* $ref]} continue
  set latest [expr {max($latest, [top_late $pin])}]
}
set items {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
  lappend items [list [get_property $path slack] [get_property $path endpoint]]
}
set gates {}
foreach item $items {
  lassign $item slack pin
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] || [get_property $pin name] ne "ENA"} continue
  set outputs {}
  set hold_pins {}
  set arrival 0.0
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] -filter "direction == input"]
  foreach load $loads {
    set register [get_cells -of_objects $load]
    if {[get_property $load name] ne "CLK" || [string match ICG* [get_property $register ref_name]]} continue
    set arrival [expr {max($arrival, [top_late $load])}]
    foreach register_pin [get_pins -quiet -of_objects $register] {
      set direction [get_property $register_pin direction]
      if {$direction eq "output"} {
        lappend outputs $register_pin
      } elseif {$direction eq "input" && [get_property $register_pin name] ne "CLK"} {
        lappend hold_pins $register_pin
      }
    }
  }
  set launch_room [expr {[top_eco_pin_slack $outputs slack_max] - $step}]
  set enable_hold [expr {[top_eco_pin_slack [list $pin] slack_min] - $step}]
  set register_hold [expr {[top_eco_pin_slack $hold_pins slack_min] - $step}]
  set name [get_full_name $cell]
  set taken [expr {$launch_room >= $margin && $enable_hold >= 0 && $arrival + $step <= $latest}]
  puts [format "close ECO: gate %s enable %.1f ps; after a delay buffer, launch %.1f ps, enable hold %.1f ps, register hold %.1f ps, latest register %.1f ps of %.1f; %s" \
      $name $slack $launch_room $enable_hold $register_hold [expr {$arrival + $step}] $latest [expr {$taken ? "delayed" : "left"}]]
  if {$taken} {
    lappend gates $name
  }
}
foreach name $gates {
  top_eco_delay [top_eco_db_inst $name] CLK 1
}
puts "close ECO: [llength $gates] clock gates within $margin ps of failing get a delay buffer"

# Repair what the buffers broke
# As in the second ECO round, the setup repair neither removes buffers nor
# clones gates.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $::env(DONT_USE_CELLS)
top_eco_summary "closing, repaired, placement estimates for changed nets"
report_check_types -max_slew -max_capacitance -violators

# Legalize only the new cells
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the changed nets and those over the new cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets [top_eco_nets_over $changed]]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "close ECO: [llength $changed] cells added or changed, [dict size $nets] nets to route again"

# Free the fixed clock wires and route
# As in the ECO rounds, the router neither checks nor moves a fixed wire.
set freed_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    incr freed_clock [top_eco_set_wire_type $net ROUTED]
  }
}
puts "close ECO: wires of $freed_clock clock nets set from FIXED to ROUTED"
global_route -end_incremental
set report $::env(REPORTS_DIR)/5_10_close_drc.rpt
set markers [top_eco_route $report $::env(LINK_ECO_ROUTE_PASSES)]
puts "close ECO: routed with $markers markers left (see $report)"
if {$markers > 0} {
  utl::error FLW 993 "close ECO: $markers router markers left"
}

# Check that every net that had wires, and every new net, has them again
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[dict exists $wired [$net getName]] || ($pins > 1 && ![dict exists $before_nets [$net getName]])} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 994 "close ECO: [llength $unrouted] nets without wires after the reroute: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
