# Clock layer ECO on the routed partition

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Drop repeated access points of the partition's pins
# Each router run writes the access points of every block pin again beside
# the old ones, so their number doubles with each pass. After one sequence
# of passes the database held about 25,000 copies of each, and the verify
# pass went past 10 GB.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set seen [dict create]
    foreach access [$bpin getAccessPoints] {
      set key "[$access getPoint] [[$access getLayer] getName]"
      if {[dict exists $seen $key]} {
        odb::dbAccessPoint_destroy $access
      } else {
        dict set seen $key 1
      }
    }
  }
}

# Tell trunk nets from leaf nets
source $::env(LINK_COMMON)/clock_layers.tcl
set signal_range "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set clock_range "[[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"

# Rewrite a net's wire with every path of the given type
# The router leaves a net whose first path is FIXED as it is and only
# routes around it. The decoder gives no access to a patch's extent, so the
# patches are read from the wire's raw data.
proc link_set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set patch 0
  set same 1
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        lappend items [list path [$decoder getLayer]]
        if {[$decoder getWireType] ne $type} {
          set same 0
        }
      }
      4 {lappend items [concat point [$decoder getPoint]]}
      5 {lappend items [concat point [$decoder getPoint_ext]]}
      6 {lappend items [list block_via [$decoder getVia]]}
      7 {lappend items [list via [$decoder getTechVia]]}
      8 {
        lappend items [concat rect [lindex $patches $patch]]
        incr patch
      }
      default {utl::error FLW 961 "[$net getName] holds wire opcode $opcode, which the ECO cannot copy"}
    }
  }
  if {$same} {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch [lindex $item 0] {
      path {$encoder newPath [lindex $item 1] $type}
      point {$encoder addPoint {*}[lrange $item 1 end]}
      via {$encoder addTechVia [lindex $item 1]}
      block_via {$encoder addVia [lindex $item 1]}
      rect {$encoder addRect {*}[lrange $item 1 end]}
    }
  }
  $encoder end
  return 1
}

# Fix every routed net but the given ones, and free those
proc link_freeze_all_but {free_nets} {
  set free [dict create]
  foreach net $free_nets {
    dict set free [$net getName] 1
  }
  set fixed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    incr fixed [link_set_wire_type $net [expr {[dict exists $free [$net getName]] ? "ROUTED" : "FIXED"}]]
  }
  return $fixed
}

# List the boxes of a net's pins
proc link_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Count the shapes that break the clock layer rule, by net
# A trunk segment on M1 to M4 must lie wholly within one row height of a
# pin of its net, and a leaf net may have no segment or via on M5 and above.
proc link_clock_rule_breaks {trunk_nets leaf_nets} {
  set breaks [dict create]
  foreach net [concat $trunk_nets $leaf_nets] {
    set trunk [expr {[lsearch -exact $trunk_nets $net] >= 0}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set windows [lmap box [link_pin_boxes $net] {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - $::row_height}] [expr {$y0 - $::row_height}] [expr {$x1 + $::row_height}] [expr {$y1 + $::row_height}]
    }]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {!$trunk && [[$via getTopLayer] getRoutingLevel] >= 5} {
            dict incr breaks [$net getName]
          }
          continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {!$trunk} {
          if {$level >= 5} {
            dict incr breaks [$net getName]
          }
          continue
        }
        if {$level >= 5} {
          continue
        }
        set inside 0
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict incr breaks [$net getName]
        }
      }
    }
  }
  return $breaks
}

proc link_clock_rule_count {trunk_nets leaf_nets} {
  set count 0
  foreach shapes [dict values [link_clock_rule_breaks $trunk_nets $leaf_nets]] {
    incr count $shapes
  }
  return $count
}

# Run the router in single steps and write its result
# The first step routes the free nets that have no wire, in tiles of 28
# gcells, four times the router's own, because the router holds a whole
# checkerboard of tiles at once and its own tiles took this partition past
# 8 GB. The repair steps reroute every net without old wires in a tile of
# 14 gcells that holds a marker. The router's own repair steps below 100
# markers run nine copies of each tile at once, which also passed 8 GB, and
# repair steps that rip up every net of a tile also took up the fixed nets
# and left hundreds of shorts with them.
# A repair step can stop on DRT-1231 when a wire meets a pin in a tile that
# holds none of the pin's access points. The next step, on tiles shifted by
# another offset, goes on from where the router stands, up to four stops.
proc link_route {report} {
  detailed_route -single_step_dr -no_pin_access -output_drc $report -verbose 1
  drt::step_dr 28 0 3 8 0 64 0.95 3 1
  set cost 64
  set stops 0
  foreach offset {0 -5 -10 -2 -7 -12 0 -5 -10} {
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
    if {[catch {drt::step_dr 14 $offset 8 8 32 $cost 0.95 3 1} message]} {
      if {[incr stops] > 4 || ![string match "*1231*" $message]} {
        error $message
      }
      puts "Clock layer ECO: repair step at offset $offset stopped on DRT-1231, the next step goes on"
    }
    set cost [expr {2 * $cost}]
  }
  set markers [drt::detailed_route_num_drvs]
  drt::step_end
  return $markers
}

# Read the sources, box and layer of each marker in a router report
proc link_report_markers {report} {
  set markers {}
  if {![file readable $report]} {
    return {}
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      lappend markers [list [regexp -all -inline {\S+} $sources] {} {}]
    } elseif {[llength $markers] && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line match x0 y0 x1 y1 layer_name]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $microns)}}]
      lset markers end [list [lindex $markers end 0] $box $layer_name]
    }
  }
  close $stream
  return $markers
}

# Report the pass's wall time and peak memory, and leave
proc link_pass_end {} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] match peak
  close $stream
  puts "Clock layer ECO: $::pass pass took [expr {[clock seconds] - $::start}] s, peak memory [format %.1f [expr {$peak / 1048576.0}]] GB"
  exit
}

# Find the leaf nets with metal above M4
# The leaf nets, the trunk nets, the check and the repair of markers each
# take a session of their own, because the router keeps its first run in
# memory and two runs in one session came to more than 8 GB.
set pass $::env(LINK_CLOCK_ECO_PASS)
set high_leaves {}
foreach net $::link_leaf_nets {
  if {[link_clock_rule_count {} [list $net]]} {
    lappend high_leaves $net
  }
}
set targets [expr {$pass eq "leaf" ? $high_leaves : $pass in {trunk repair} ? $::link_trunk_nets : {}}]
foreach net $targets {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 962 "[$net getName] has no route guides to route again from"
  }
}
set before [link_clock_rule_count $::link_trunk_nets $::link_leaf_nets]
puts "Clock layer ECO, $pass pass: $before shapes break the clock layer rule, [llength $high_leaves] leaf nets reach M5 or M6"

# Route the high leaf nets again under blockages on M5 and M6
# A routing range that ends at M4 would make the router stack vias to the
# partition's pins on M5 and M6 again, which it refuses on routed nets.
if {$pass eq "leaf"} {
  if {[llength $high_leaves]} {
    set fixed [link_freeze_all_but $high_leaves]
    puts "Clock layer ECO: $fixed nets fixed, routing [llength $high_leaves] leaf nets on M2-M4"
    foreach net $high_leaves {
      odb::dbWire_destroy [$net getWire]
    }
    set die [$block getDieArea]
    set obstructions {}
    foreach layer_name {M5 M6} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
    set markers [link_route $::env(REPORTS_DIR)/5_clock_leaf_drc.rpt]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    link_freeze_all_but [$block getNets]
    puts "Clock layer ECO: leaf nets routed with $markers markers, blockages included"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  link_pass_end
}

# Check the whole partition with every net free
# The router sees every marker in its first step, with nothing to route.
# The same check with check_drc took more than 8 GB.
if {$pass in {check verify}} {
  link_freeze_all_but [$block getNets]
  set report $::env(REPORTS_DIR)/5_clock_${pass}_drc.rpt
  detailed_route -single_step_dr -no_pin_access -output_drc $report -verbose 1
  drt::step_dr 28 0 3 8 0 64 0.95 3 1
  set markers [drt::detailed_route_num_drvs]
  drt::step_end
  puts "Clock layer ECO: $before shapes break the clock layer rule, $markers router markers"
  if {$pass eq "verify" && $markers} {
    utl::error FLW 963 "the clock layer ECO left $markers router markers (see $report)"
  }
  link_pass_end
}

# Route the other nets named in the check's markers again
# Trunk nets stay fixed here, because without the holes and blockages of a
# trunk pass the router takes them back down to M2 to M4 between their pins.
# Marked leaf nets get blockages on M5 and M6 over their pins' extent.
if {$pass eq "clean"} {
  set trunk_names [dict create]
  foreach net $::link_trunk_nets {
    dict set trunk_names [$net getName] 1
  }
  set leaf_names [dict create]
  foreach net $::link_leaf_nets {
    dict set leaf_names [$net getName] 1
  }
  set marked [dict create]
  foreach marker [link_report_markers $::env(REPORTS_DIR)/5_clock_check_drc.rpt] {
    foreach source [lindex $marker 0] {
      if {![regexp {^net:(\S+)$} $source match name] || [dict exists $trunk_names $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked $name $net
      }
    }
  }
  set marked [dict values $marked]
  if {[llength $marked]} {
    set fixed [link_freeze_all_but $marked]
    set obstructions {}
    foreach net $marked {
      odb::dbWire_destroy [$net getWire]
      if {![dict exists $leaf_names [$net getName]]} {
        continue
      }
      set boxes [link_pin_boxes $net]
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      foreach layer_name {M5 M6} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
          [expr {$x0 - 4 * $row_height}] [expr {$y0 - 4 * $row_height}] \
          [expr {$x1 + 4 * $row_height}] [expr {$y1 + 4 * $row_height}]]
      }
    }
    puts "Clock layer ECO: $fixed nets fixed, routing [llength $marked] nets named in markers again, [expr {[llength $obstructions] / 2}] of them leaf nets"
    set markers [link_route $::env(REPORTS_DIR)/5_clock_clean_drc.rpt]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    link_freeze_all_but [$block getNets]
    set after [link_clock_rule_count $::link_trunk_nets $::link_leaf_nets]
    puts "Clock layer ECO: nets routed again with $markers markers, $after shapes break the clock layer rule"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  link_pass_end
}

# List every pin of the trunk nets
set separation [expr {2 * [[$tech findLayer M2] getSpacing]}]
set margin [expr {[[$tech findLayer M4] getPitch] + [[$tech findLayer M4] getWidth] / 2}]
set pins {}
foreach net $::link_trunk_nets {
  foreach box [link_pin_boxes $net] {
    lappend pins [concat $box [list [$net getName]]]
  }
}
set pins [lsort -integer -index 0 $pins]

# Share the trunk nets out among four trunk passes
# Each hole below needs one M4 pitch and a half wire around its pin for the
# via stack, and the buffers' input and output pins lie only 40 to 120 nm
# apart, so the holes of two such pins would run into one another. Nets
# with pins that close go to different passes where they can.
set groups 4
if {$pass eq "trunk"} {
  set group $::env(LINK_CLOCK_ECO_GROUP)
  set close [expr {2 * $margin + $separation}]
  set neighbours [dict create]
  foreach net $::link_trunk_nets {
    dict set neighbours [$net getName] {}
  }
  for {set i 0} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins $i] px0 py0 px1 py1 pname
    for {set j [expr {$i + 1}]} {$j < [llength $pins]} {incr j} {
      lassign [lindex $pins $j] qx0 qy0 qx1 qy1 qname
      if {$qx0 >= $px1 + $close} {
        break
      }
      if {$qname eq $pname || max($qx0 - $px1, $px0 - $qx1, $qy0 - $py1, $py0 - $qy1) >= $close} {
        continue
      }
      dict lappend neighbours $pname $qname
      dict lappend neighbours $qname $pname
    }
  }
  set order [lsort -command {apply {{a b} {
    set degree_a [llength [dict get $::neighbours $a]]
    set degree_b [llength [dict get $::neighbours $b]]
    expr {$degree_a != $degree_b ? $degree_b - $degree_a : [string compare $a $b]}
  }}} [dict keys $neighbours]]
  set group_of [dict create]
  foreach name $order {
    set conflicts [lrepeat $groups 0]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $group_of $other]} {
        lset conflicts [dict get $group_of $other] [expr {[lindex $conflicts [dict get $group_of $other]] + 1}]
      }
    }
    set best 0
    for {set index 1} {$index < $groups} {incr index} {
      if {[lindex $conflicts $index] < [lindex $conflicts $best]} {
        set best $index
      }
    }
    dict set group_of $name $best
  }
  set group_names [dict create]
  foreach net $::link_trunk_nets {
    if {[dict get $group_of [$net getName]] == $group} {
      dict set group_names [$net getName] 1
    }
  }
}

# Take the trunk nets that the four passes left wrong
# These are the nets that break the rule, and those in the check's markers
# that name no signal or leaf net, since the clean pass routes only those
# and no pass routes a supply net. A round takes only nets whose pins lie two
# windows apart, so that no hole is cut back, and leaves the rest to the
# next round after a new check. Nets with the most shapes over the rule go
# first, because a net that only meets others in markers would otherwise win
# every round by name and hold back a breaking neighbour for good.
set reach [expr {2 * $row_height + $separation}]
set keep_outs {}
if {$pass eq "repair"} {
  set group $::env(LINK_CLOCK_ECO_GROUP)
  set candidates [link_clock_rule_breaks $::link_trunk_nets {}]
  set trunk_names [dict create]
  foreach net $::link_trunk_nets {
    dict set trunk_names [$net getName] 1
  }
  set pin_boxes [dict create]
  foreach pin $pins {
    dict lappend pin_boxes [lindex $pin 4] [lrange $pin 0 3]
  }

  # Take from each marker the trunk net that passes by
  # Of two trunk nets in one marker, the one whose nearest pin lies farther
  # from it is routed again in even rounds and the other keeps its wire. A
  # net with its pin at the marker has only the few tracks beside that pin
  # for its via stack, and routed again there among the other's fixed wire
  # it ended on a short with it in every round. Odd rounds take the nearer
  # net instead: from a clean build, u_credit's trunk net _21172_, routed
  # again in rounds 4 to 9 round the fixed wire of _21174_, kept one short
  # with it on M5 every time.
  set nearer [expr {$group % 2}]
  foreach marker [link_report_markers $::env(REPORTS_DIR)/5_clock_check_drc.rpt] {
    lassign $marker sources box layer_name
    set names {}
    set others 0
    set supply 0
    foreach source $sources {
      if {![regexp {^net:(\S+)$} $source match name]} {
        continue
      }
      set net [$block findNet $name]
      if {[dict exists $trunk_names $name]} {
        lappend names $name
      } elseif {$net ne "NULL" && [$net isSpecial]} {
        set supply 1
      } elseif {$net ne "NULL"} {
        set others 1
      }
    }
    if {$others || [llength $names] == 0} {
      continue
    }
    if {[llength $names] > 1 && [llength $box] == 4} {
      lassign $box mx0 my0 mx1 my1
      set chosen -1
      foreach name [lsort -unique $names] {
        set nearest ""
        foreach pin_box [dict get $pin_boxes $name] {
          lassign $pin_box px0 py0 px1 py1
          set distance [expr {max($mx0 - $px1, $px0 - $mx1, $my0 - $py1, $py0 - $my1, 0)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$chosen < 0 || ($nearer ? $nearest < $chosen : $nearest > $chosen)} {
          set chosen $nearest
          set names [list $name]
        }
      }
    }
    foreach name $names {
      dict incr candidates $name 0
    }
    if {$supply && [llength $box] == 4} {
      foreach name $names {
        lappend keep_outs [list $name $layer_name $box]
      }
    }
  }

  # Pick the nets of this round
  set group_names [dict create]
  set taken {}
  set order [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $candidates]]
  foreach {name shapes} $order {
    set apart 1
    foreach box [dict get $pin_boxes $name] {
      lassign $box px0 py0 px1 py1
      foreach other $taken {
        lassign $other qx0 qy0 qx1 qy1
        if {max($qx0 - $px1, $px0 - $qx1, $qy0 - $py1, $py0 - $qy1) < $reach} {
          set apart 0
        }
      }
    }
    if {$apart} {
      dict set group_names $name 1
      lappend taken {*}[dict get $pin_boxes $name]
    }
  }
  set keep_outs [lmap keep_out $keep_outs {
    expr {[dict exists $group_names [lindex $keep_out 0]] ? [lrange $keep_out 1 2] : [continue]}
  }]
  puts "Clock layer ECO: [dict size $candidates] trunk nets break the rule or pass by another in markers, [dict size $group_names] of them in repair round $group: [lsort [dict keys $group_names]]"
  set group repair_$group
}

# Take the wires off the nets of this pass
# The trunk nets of later passes keep their old wires until their own pass,
# fixed like every other net.
set group_nets {}
foreach net $::link_trunk_nets {
  if {[dict exists $group_names [$net getName]]} {
    lappend group_nets $net
  }
}
if {[llength $group_nets] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  link_pass_end
}
foreach net $group_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Open a hole in M2 to M4 at every pin of the pass
# Each hole is the pin's window, one row height around its shapes, cut back
# halfway to any other pin of the pass whose window it meets, so that the
# holes keep apart by one spacing. A trunk net then cannot join two holes
# below M5, and every wire that it draws below M5 stays within the window of
# one of its own pins. The margin for the via stack gives way only between
# two pins of one net.
set group_pins {}
foreach pin $pins {
  if {[dict exists $group_names [lindex $pin 4]]} {
    lappend group_pins $pin
  }
}
set pins $group_pins
set holes {}
for {set i 0} {$i < [llength $pins]} {incr i} {
  lassign [lindex $pins $i] px0 py0 px1 py1 pname
  set hx0 [expr {$px0 - $row_height}]
  set hy0 [expr {$py0 - $row_height}]
  set hx1 [expr {$px1 + $row_height}]
  set hy1 [expr {$py1 + $row_height}]
  for {set j 0} {$j < [llength $pins]} {incr j} {
    lassign [lindex $pins $j] qx0 qy0 qx1 qy1 qname
    if {$qx0 > $px1 + $reach} {
      break
    }
    if {$j == $i || $qx1 < $px0 - $reach || $qy0 > $py1 + $reach || $qy1 < $py0 - $reach} {
      continue
    }
    set keep [expr {$qname eq $pname ? 0 : $margin}]
    set gap_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
    set gap_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
    if {$gap_x >= $gap_y} {
      if {$qx0 >= $px1} {
        set hx1 [expr {min($hx1, max($px1 + $keep, ($px1 + $qx0 - $separation) / 2))}]
      } else {
        set hx0 [expr {max($hx0, min($px0 - $keep, ($qx1 + $px0 + $separation) / 2))}]
      }
    } else {
      if {$qy0 >= $py1} {
        set hy1 [expr {min($hy1, max($py1 + $keep, ($py1 + $qy0 - $separation) / 2))}]
      } else {
        set hy0 [expr {max($hy0, min($py0 - $keep, ($qy1 + $py0 + $separation) / 2))}]
      }
    }
  }
  lappend holes [list $hx0 $hy0 $hx1 $hy1]
}

# Block M2 to M4 everywhere but in the holes
# A trunk wire below M5 outside its holes then shorts with a blockage. The
# blockage is laid in tiles of eight rows, each with the holes cut out,
# because one blockage over the die with every hole cut out made the
# router's checks merge it into one polygon and pass 8 GB.
proc link_subtract {pieces cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $piece
      continue
    }
    if {$cx0 > $x0} {
      lappend result [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
      lappend result [list $cx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {
      lappend result [list $mx0 $y0 $mx1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend result [list $mx0 $cy1 $mx1 $y1]
    }
  }
  return $result
}
set die [$block getDieArea]
set tile [expr {8 * $row_height}]
set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
set tile_rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]
set tile_holes [dict create]
foreach hole $holes {
  lassign $hole hx0 hy0 hx1 hy1
  for {set column [expr {max(0, ($hx0 - [$die xMin]) / $tile)}]} {$column <= min($columns - 1, ($hx1 - [$die xMin]) / $tile)} {incr column} {
    for {set tile_row [expr {max(0, ($hy0 - [$die yMin]) / $tile)}]} {$tile_row <= min($tile_rows - 1, ($hy1 - [$die yMin]) / $tile)} {incr tile_row} {
      dict lappend tile_holes "$column $tile_row" $hole
    }
  }
}
set blockages {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$die xMin] + $column * $tile}]
    set y0 [expr {[$die yMin] + $tile_row * $tile}]
    set pieces [list [list $x0 $y0 [expr {min([$die xMax], $x0 + $tile)}] [expr {min([$die yMax], $y0 + $tile)}]]]
    if {[dict exists $tile_holes "$column $tile_row"]} {
      foreach hole [dict get $tile_holes "$column $tile_row"] {
        set pieces [link_subtract $pieces $hole]
      }
    }
    lappend blockages {*}$pieces
  }
}
set obstructions {}
foreach layer_name {M2 M3 M4} {
  set layer [$tech findLayer $layer_name]
  foreach box $blockages {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
}
puts "Clock layer ECO: [llength $holes] trunk pin holes, [llength $obstructions] blockages on M2-M4"

# Block the space around supply shapes named in markers
# The router routes the net of such a marker back into the same spacing
# error, which only the full check reports, so the marker's box grown by one
# pitch is blocked on its layer for the round.
foreach keep_out $keep_outs {
  lassign $keep_out layer_name box
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  lassign $box x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
  puts "Clock layer ECO: blockage on $layer_name at [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}] next to a supply shape"
}

# Route the trunk nets of the pass again, the rest fixed
# The clock range takes the signal range for the pass, because the via
# stacks at the pins need M2 to M4 and the tracks of M3 and M5 never line
# up, so a trunk net held to M5 and M6 has no path to its pins.
set fixed [link_freeze_all_but $group_nets]
puts "Clock layer ECO: $fixed nets fixed, routing [llength $group_nets] trunk nets in pass $group"
set_routing_layers -signal $signal_range -clock $signal_range
set markers [link_route $::env(REPORTS_DIR)/5_clock_trunk_${group}_drc.rpt]

# Take the blockages off and free every net
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
link_freeze_all_but [$block getNets]
set_routing_layers -signal $signal_range -clock $clock_range
set after [link_clock_rule_count $::link_trunk_nets $::link_leaf_nets]
set own [link_clock_rule_count $group_nets {}]
puts "Clock layer ECO: trunk pass $group routed with $markers markers, blockages included, $after shapes break the clock layer rule, $own of them on the nets of the pass"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
link_pass_end
