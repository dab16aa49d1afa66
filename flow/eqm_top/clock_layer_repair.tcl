# Clock layer repair on the finished top
#
# After the clock-layer ECO and the closing ECO, 60 shapes of 29 clock nets
# were still over the clock-layer rule (run 2026-12-29-top-fifth-layout).
# The trunk rounds of the clock-layer ECO open a hole of the rule's full
# window at each pin, so the windows of two pins of one net that lie under
# two rows apart (the input of a clock gate's delay buffer and the output
# of the buffer before it) join into one hole, and the router drew the
# short wire between them on M2 or M4, which lies in neither window. Wires
# also stopped a few nanometres past a hole's edge, and trunk nets dropped
# to M4 beyond the ring of blockages. Where the other nets' fixed wires
# left a via stack no room, the pass left markers and the nets kept their
# old wires.
# Each round of this stage routes again every clock net that breaks the
# rule, in two sessions chosen by TOP_REPAIR_STEP:
#   clock   trunk nets under M2 to M4 blockages near their guides, with a
#           hole at each pin that stays one M4 pitch inside the rule's
#           window and is cut back halfway to any nearby pin of the round,
#           its own net's included; leaf nets under M5 to M7 blockages over
#           their pins; every other net fixed. For a net that failed in an
#           earlier round, and for every leaf net, the signal nets with
#           wires on M1 to M6 close to its pins (on M1 to M4 along its
#           breaking leaf shapes), and those named with it in earlier
#           markers, come off first. A net that failed with them takes
#           holes that stay only one M4 wire inside the window.
#   signal  only after a clock step that took signal nets off: those nets,
#           with every other wire fixed and no blockage
# A clock net in a marker of the clock step, without a wire or with no
# fewer breaking shapes than before gets its old wire back. A net still
# over the rule is listed after its first try in 5_11_repair.tried, after
# its try with cleared pins in 5_11_repair.skip, and after its try with
# wider holes in 5_11_repair.left, which later rounds leave alone. A signal
# step that leaves markers writes nothing, and the flow takes the database
# back to where the round began. Each step reads and writes 5_11_repair.odb.

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_11_repair.odb 5_11_repair.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set round $::env(TOP_REPAIR_ROUND)
set step $::env(TOP_REPAIR_STEP)
set skip_file $::env(RESULTS_DIR)/5_11_repair.skip
set tried_file $::env(RESULTS_DIR)/5_11_repair.tried
set left_file $::env(RESULTS_DIR)/5_11_repair.left
set cleared_file $::env(RESULTS_DIR)/5_11_repair.cleared
set pending_file $::env(RESULTS_DIR)/5_11_repair.pending

# Read procedures of the pre-route and the ECO without running their steps
proc top_read_procs {file names} {
  set stream [open $file]
  set command ""
  foreach line [split [read $stream] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^proc (\w+) } $command -> name] && [lsearch -exact $names $name] >= 0} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  close $stream
  foreach name $names {
    if {[info procs $name] eq ""} {
      utl::error FLW 991 "clock layer repair: [file tail $file] no longer defines $name"
    }
  }
}
top_read_procs $::env(TOP_FLOW)/clock_preroute.tcl {top_drop_repeated_access top_pin_boxes top_rule_breaks
  top_subtract top_set_wire_type top_hide_guides top_restore_guides}
top_read_procs $::env(TOP_FLOW)/eco.tcl {top_eco_route}
top_drop_repeated_access

# Tell trunk nets from leaf nets with the pre-route's own walk
set stream [open $::env(TOP_FLOW)/clock_preroute.tcl]
set text [read $stream]
close $stream
set first [string first "\n# Tell trunk nets from leaf nets" $text]
set last [string first "\n# List the boxes of a net's pins" $text]
if {$first < 0 || $last < $first} {
  utl::error FLW 992 "clock layer repair: the pre-route no longer holds its walk of the clock nets"
}
eval [string range $text $first $last]
if {![info exists trunk_nets] || ![info exists leaf_nets]} {
  utl::error FLW 993 "clock layer repair: the pre-route's walk no longer sets trunk_nets and leaf_nets"
}

# Report wall time and peak memory, and leave
proc top_repair_end {} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] match peak
  close $stream
  puts "Clock layer repair: round $::round, $::step step took [expr {[clock seconds] - $::start}] s, peak memory [format %.1f [expr {$peak / 1048576.0}]] GB"
  exit
}

# Read a net's wire as a list of items, and write it back
# The decoder gives no access to a patch's extent, so the patches are read
# from the wire's raw data, as in the pre-route's top_set_wire_type.
proc top_wire_items {net} {
  set wire [$net getWire]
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
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {lappend items [list path [$decoder getLayer] [$decoder getWireType]]}
      4 {lappend items [concat point [$decoder getPoint]]}
      5 {lappend items [concat point [$decoder getPoint_ext]]}
      6 {lappend items [list block_via [$decoder getVia]]}
      7 {lappend items [list via [$decoder getTechVia]]}
      8 {
        lappend items [concat rect [lindex $patches $patch]]
        incr patch
      }
      11 {lset items end [concat [lindex $items end] [list [$decoder getRule]]]}
      default {utl::error FLW 994 "[$net getName] holds wire opcode $opcode, which the repair cannot copy"}
    }
  }
  return $items
}
proc top_wire_write {net items} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    switch [lindex $item 0] {
      path {$encoder newPath {*}[lrange $item 1 end]}
      point {$encoder addPoint {*}[lrange $item 1 end]}
      via {$encoder addTechVia [lindex $item 1]}
      block_via {$encoder addVia [lindex $item 1]}
      rect {$encoder addRect {*}[lrange $item 1 end]}
    }
  }
  $encoder end
}

# Box of every shape of a net on the given routing levels, vias by their cut
proc top_wire_boxes {net levels} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {[lsearch -exact $levels $level] >= 0} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $level]
      }
    }
  }
  $iterator -delete
  $path -delete
  $piece -delete
  return $boxes
}
proc top_boxes_meet {boxes others} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 level
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1 levels
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 && ($levels eq "" || [lsearch -exact $levels $level] >= 0)} {
        return 1
      }
    }
  }
  return 0
}

# Read a list of names, one per line
proc top_read_names {file} {
  if {![file readable $file]} {
    return {}
  }
  set stream [open $file]
  set names [split [string trim [read $stream]]]
  close $stream
  return $names
}
proc top_append_names {file names} {
  set stream [open $file a]
  puts -nonewline $stream [join [lmap name $names {string cat $name "\n"}] ""]
  close $stream
}

# Fix or free the wires of every net but some
proc top_set_wires {type except} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $except [$net getName]]} continue
    if {[top_set_wire_type $net $type]} {
      lappend changed $net
    }
  }
  return $changed
}

# Close the round: list its nets, free every wire and write the database
proc top_close_round {again loosen given_up kept} {
  top_append_names $::tried_file $again
  top_append_names $::skip_file $loosen
  top_append_names $::left_file $given_up
  top_set_wires ROUTED {}
  top_drop_repeated_access
  orfs_write_db $::env(RESULTS_DIR)/5_11_repair.odb
  set trunk_breaks [top_rule_breaks $::trunk_nets 1]
  set leaf_breaks [top_rule_breaks $::leaf_nets 0]
  puts "Clock layer repair: $kept nets take new wires; still over the rule, [llength $again] take cleared pins in the next round: $again; [llength $loosen] take wider holes: $loosen; [llength $given_up] are left alone: $given_up"
  puts "Clock layer repair: after round $::round, $trunk_breaks trunk shapes and $leaf_breaks leaf shapes break the clock-layer rule"
  top_repair_end
}

# Route the signal nets that the clock step took off
if {$step eq "signal"} {
  set cleared [lmap name [top_read_names $cleared_file] {$block findNet $name}]
  set pending [top_read_names $pending_file]
  if {[llength $cleared] == 0 || [llength $pending] == 0} {
    utl::error FLW 996 "clock layer repair: the clock step of round $round left no nets to route"
  }
  set except [dict create]
  foreach net $cleared {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 997 "clock layer repair: [$net getName] already has a wire"
    }
    dict set except [$net getName] 1
  }
  set frozen [top_set_wires FIXED $except]
  puts "Clock layer repair: wires of [llength $frozen] nets set to FIXED, [llength $cleared] signal nets to route"
  set signal_range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  set_routing_layers -signal $signal_range -clock $signal_range
  set signal_report $::env(REPORTS_DIR)/5_11_repair_${round}_signal_drc.rpt
  file delete $signal_report
  set markers [top_eco_route $signal_report 9]
  set unrouted [lmap net $cleared {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  puts "Clock layer repair: signal step ended with $markers markers, [llength $unrouted] of [llength $cleared] nets without a wire"
  lassign {{} {} {} {}} again loosen given_up pass_names
  foreach {kind name} $pending {
    lappend $kind $name
  }
  if {$markers || [llength $unrouted]} {
    top_append_names $left_file $pass_names
    puts "Clock layer repair: database left as it was; the [llength $pass_names] nets of the round are left alone"
    top_repair_end
  }
  top_close_round $again $loosen $given_up [expr {[llength $pass_names] - [llength $again] - [llength $loosen] - [llength $given_up]}]
}

# Find the breaking nets
set skipped [top_read_names $skip_file]
set tried [top_read_names $tried_file]
set left_alone [top_read_names $left_file]
set before [dict create]
set trunk_pass {}
set leaf_breaking {}
foreach net $trunk_nets {
  set count [top_rule_breaks [list $net] 1]
  if {$count} {
    dict set before [$net getName] $count
    if {[lsearch -exact $left_alone [$net getName]] < 0} {
      lappend trunk_pass $net
    }
  }
}
foreach net $leaf_nets {
  set count [top_rule_breaks [list $net] 0]
  if {$count} {
    dict set before [$net getName] $count
    if {[lsearch -exact $left_alone [$net getName]] < 0} {
      lappend leaf_breaking $net
    }
  }
}
puts "Clock layer repair, round $round: [dict size $before] clock nets break the rule on [tcl::mathop::+ 0 {*}[dict values $before]] shapes; [llength $left_alone] nets left by earlier rounds, [llength $tried] to route with cleared pins, [llength $skipped] with wider holes"

# Open a hole at every pin of the round's trunk nets
set separation [expr {2 * [[$tech findLayer M2] getSpacing]}]
set pitch [[$tech findLayer M4] getPitch]
set margin [expr {$pitch + [[$tech findLayer M4] getWidth] / 2}]
set reach [expr {2 * $row_height + $separation}]
set pins {}
foreach net $trunk_pass {
  foreach box [top_pin_boxes $net] {
    lappend pins [concat $box [list [$net getName]]]
  }
}
set holes {}
set clear_boxes {}
foreach pin $pins {
  lassign $pin px0 py0 px1 py1 pname
  set inset [expr {[lsearch -exact $skipped $pname] >= 0 ? [[$tech findLayer M4] getWidth] : $pitch}]
  set hx0 [expr {$px0 - $row_height + $inset}]
  set hy0 [expr {$py0 - $row_height + $inset}]
  set hx1 [expr {$px1 + $row_height - $inset}]
  set hy1 [expr {$py1 + $row_height - $inset}]
  foreach other $pins {
    lassign $other qx0 qy0 qx1 qy1 qname
    if {$other eq $pin || max($qx0 - $px1, $px0 - $qx1, $qy0 - $py1, $py0 - $qy1) >= $reach} {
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
  if {[lsearch -exact [concat $tried $skipped] $pname] >= 0} {
    set grow [expr {$margin + $pitch}]
    lappend clear_boxes [list [expr {$px0 - $grow}] [expr {$py0 - $grow}] [expr {$px1 + $grow}] [expr {$py1 + $grow}] {1 2 3 4 5 6}]
  }
}

# Pick the tiles of eight rows near the trunk nets' guides
set tile [expr {8 * $row_height}]
set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
set tile_rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]
set near_tiles [dict create]
foreach net $trunk_pass {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set column [expr {max(0, ([$box xMin] - [$die xMin]) / $tile - 1)}]} {$column <= min($columns - 1, ([$box xMax] - [$die xMin]) / $tile + 1)} {incr column} {
      for {set tile_row [expr {max(0, ([$box yMin] - [$die yMin]) / $tile - 1)}]} {$tile_row <= min($tile_rows - 1, ([$box yMax] - [$die yMin]) / $tile + 1)} {incr tile_row} {
        dict set near_tiles "$column $tile_row" 1
      }
    }
  }
}
set tile_boxes [lmap key [dict keys $near_tiles] {
  lassign $key column tile_row
  set x0 [expr {[$die xMin] + $column * $tile}]
  set y0 [expr {[$die yMin] + $tile_row * $tile}]
  list $x0 $y0 [expr {min([$die xMax], $x0 + $tile)}] [expr {min([$die yMax], $y0 + $tile)}]
}]

# Take the leaf nets whose blockage stays clear of the trunk nets' tiles
# A leaf net needs M2 to M4 over its pins, which the trunk blockage takes.
set leaf_pass {}
set leaf_boxes {}
foreach net $leaf_breaking {
  set boxes [top_pin_boxes $net]
  set box [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 4 * $row_height}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 4 * $row_height}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 4 * $row_height}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 4 * $row_height}]]
  if {[top_boxes_meet [list $box] $tile_boxes] || [top_boxes_meet [list $box] $leaf_boxes]} {
    puts "Clock layer repair: leaf net [$net getName] waits for a later round, its pins lie near the trunk nets of this one"
    continue
  }
  lappend leaf_pass $net
  lappend leaf_boxes $box
  foreach shape [top_wire_boxes $net {5 6 7 8 9}] {
    lassign $shape x0 y0 x1 y1
    lappend clear_boxes [list [expr {$x0 - $row_height}] [expr {$y0 - $row_height}] [expr {$x1 + $row_height}] [expr {$y1 + $row_height}] {1 2 3 4}]
  }
}
set pass_nets [concat $trunk_pass $leaf_pass]
puts "Clock layer repair: round $round routes [llength $trunk_pass] trunk nets and [llength $leaf_pass] leaf nets again: [lsort [lmap net $pass_nets {$net getName}]]"
if {[llength $pass_nets] == 0} {
  top_repair_end
}

# Find the signal nets in the way of the nets that failed before
# Guides near a box name the candidates, and their wires decide. The
# markers of earlier rounds name the others.
set pass_names [dict create]
foreach net $pass_nets {
  dict set pass_names [$net getName] 1
}
set named [dict create]
set leaf_pass_names [lmap net $leaf_pass {$net getName}]
foreach report [glob -nocomplain $::env(REPORTS_DIR)/5_11_repair_*_clock_drc.rpt] {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line match sources]} continue
    set names [lmap source [regexp -all -inline {\S+} $sources] {expr {[regexp {^net:(\S+)$} $source match name] ? $name : [continue]}}]
    if {[llength [lmap name $names {expr {[lsearch -exact [concat $tried $skipped $leaf_pass_names] $name] >= 0 && [dict exists $pass_names $name] ? $name : [continue]}}]]} {
      foreach name $names {
        dict set named $name 1
      }
    }
  }
  close $stream
}
set gcell [expr {4 * $row_height}]
set clear_tiles [dict create]
foreach box $clear_boxes {
  lassign $box x0 y0 x1 y1
  for {set column [expr {($x0 - $gcell) / $tile}]} {$column <= ($x1 + $gcell) / $tile} {incr column} {
    for {set tile_row [expr {($y0 - $gcell) / $tile}]} {$tile_row <= ($y1 + $gcell) / $tile} {incr tile_row} {
      dict lappend clear_tiles "$column $tile_row" $box
    }
  }
}
set cleared {}
set by_marker 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_names [$net getName]]} {
    continue
  }
  if {[dict exists $named [$net getName]]} {
    lappend cleared $net
    incr by_marker
    continue
  }
  set near {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
      for {set tile_row [expr {[$box yMin] / $tile}]} {$tile_row <= [$box yMax] / $tile} {incr tile_row} {
        if {[dict exists $clear_tiles "$column $tile_row"]} {
          lappend near {*}[dict get $clear_tiles "$column $tile_row"]
        }
      }
    }
  }
  if {[llength $near] && [top_boxes_meet [top_wire_boxes $net {1 2 3 4 5 6}] [lsort -unique $near]]} {
    lappend cleared $net
  }
}
puts "Clock layer repair: [llength $holes] pin holes, [llength $tile_boxes] blocked tiles, [llength $clear_boxes] boxes to clear, [llength $cleared] signal nets come off ($by_marker named in earlier markers): [lrange [lsort [lmap net $cleared {$net getName}]] 0 19]"

# Keep the old wires of the round's nets, and take them off
set old_wires [dict create]
foreach net [concat $pass_nets $cleared] {
  dict set old_wires [$net getName] [top_wire_items $net]
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 995 "[$net getName] has no route guides to route again from"
  }
  odb::dbWire_destroy [$net getWire]
}

# Fix every other net's wires
# The router reports a marker between a blockage and a routed wire, but not
# between a blockage and a fixed one.
set frozen [top_set_wires FIXED $pass_names]
puts "Clock layer repair: wires of [llength $frozen] nets set to FIXED"

# Lay the blockages
set obstructions {}
set tile_holes [dict create]
foreach hole $holes {
  lassign $hole hx0 hy0 hx1 hy1
  for {set column [expr {($hx0 - [$die xMin]) / $tile}]} {$column <= ($hx1 - [$die xMin]) / $tile} {incr column} {
    for {set tile_row [expr {($hy0 - [$die yMin]) / $tile}]} {$tile_row <= ($hy1 - [$die yMin]) / $tile} {incr tile_row} {
      dict lappend tile_holes "$column $tile_row" $hole
    }
  }
}
set blockages {}
foreach key [dict keys $near_tiles] box $tile_boxes {
  set pieces [list $box]
  if {[dict exists $tile_holes $key]} {
    foreach hole [dict get $tile_holes $key] {
      set pieces [top_subtract $pieces $hole]
    }
  }
  lappend blockages {*}$pieces
}
foreach layer_name {M2 M3 M4} {
  foreach box $blockages {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
  }
}
foreach layer_name {M5 M6 M7} {
  foreach box $leaf_boxes {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
  }
}
puts "Clock layer repair: [llength $obstructions] blockages"

# Route the clock nets, the signal nets that came off held back
set saved [top_hide_guides $pass_names]
set signal_range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $signal_range -clock $signal_range
set clock_report $::env(REPORTS_DIR)/5_11_repair_${round}_clock_drc.rpt
file delete $clock_report
set markers [top_eco_route $clock_report 9]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
top_restore_guides $saved
puts "Clock layer repair: clock step ended with $markers markers, blockages included"

# Give the old wires back to clock nets in markers, without a wire or worse
set in_markers {}
if {$markers && [file readable $clock_report]} {
  set stream [open $clock_report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(\S+)$} $source match name] && [dict exists $pass_names $name]} {
          lappend in_markers $name
        }
      }
    }
  }
  close $stream
}
set left {}
foreach net $pass_nets {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || [lsearch -exact $in_markers $name] >= 0} {
    set reason "in markers or without a wire"
  } elseif {[top_rule_breaks [list $net] [expr {[lsearch -exact $trunk_pass $net] >= 0}]] >= [dict get $before $name]} {
    set reason "no fewer breaking shapes"
  } else {
    continue
  }
  puts "Clock layer repair: $name gets its old wire back, $reason"
  top_wire_write $net [dict get $old_wires $name]
  lappend left $name
}
if {$markers && [llength $in_markers] == 0} {
  puts "Clock layer repair: the markers name no clock net of the round, so every one gets its old wire back"
  foreach net $pass_nets {
    if {[lsearch -exact $left [$net getName]] < 0} {
      top_wire_write $net [dict get $old_wires [$net getName]]
      lappend left [$net getName]
    }
  }
}

# Send the nets still over the rule to cleared holes, or leave them
set again {}
set loosen {}
set given_up {}
foreach net $pass_nets {
  set name [$net getName]
  if {[lsearch -exact $left $name] < 0 && [top_rule_breaks [list $net] [expr {[lsearch -exact $trunk_pass $net] >= 0}]] == 0} {
    continue
  }
  if {[lsearch -exact $skipped $name] >= 0} {
    lappend given_up $name
  } elseif {[lsearch -exact $tried $name] >= 0 || [lsearch -exact $leaf_pass $net] >= 0} {
    lappend loosen $name
  } else {
    lappend again $name
  }
}

# Close the round, or leave the signal nets that came off to the next step
set kept [expr {[llength $pass_nets] - [llength $left]}]
if {[llength $cleared] == 0} {
  top_close_round $again $loosen $given_up $kept
}
set stream [open $cleared_file w]
puts -nonewline $stream [join [lmap net $cleared {string cat [$net getName] "\n"}] ""]
close $stream
set stream [open $pending_file w]
foreach name $again {
  puts $stream "again $name"
}
foreach name $loosen {
  puts $stream "loosen $name"
}
foreach name $given_up {
  puts $stream "given_up $name"
}
foreach net $pass_nets {
  puts $stream "pass_names [$net getName]"
}
close $stream
top_set_wires ROUTED {}
top_drop_repeated_access
orfs_write_db $::env(RESULTS_DIR)/5_11_repair.odb
puts "Clock layer repair: $kept nets take new wires, [llength $left] keep their old ones; [llength $cleared] signal nets wait for the signal step"
top_repair_end
