# Clock layer ECO on the routed top
#
# The ECO routes again the clock nets that it splits or finds in markers,
# and the router, which has no layer range of its own per net, took some of
# them off the layers of the clock-layer rule: 177 shapes after the ECO of
# commit 0fdb660, trunk wires on M2 to M4 up to 1.3 um beyond the window of
# one row height round their pins (112 shapes of 58 nets, most at the clock
# gates' delay buffers in the spine) and leaf wires on M5 and M6 (65 shapes
# of 12 nets; run 2026-12-27-top-eco-rounds). Each pass of this stage takes
# the wires off some of those nets and routes them again under blockages
# that leave only what the rule allows, every other net keeping its wires:
#   leaf   every leaf net with metal above M4, M5 to M7 blocked over its
#          pins' box grown by four rows
#   trunk  trunk nets that break the rule and whose pins lie two windows
#          apart, M2 to M4 blocked in a ring round each of their pins but
#          in the pin's window
# A pass that leaves router markers or more breaking shapes keeps the
# database as it found it and lists the nets in its markers, which later
# passes leave alone, as they do the nets that a pass could not bring to
# the rule. Each pass reads and writes 6_1_fill.odb.

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pass $::env(TOP_CLOCK_ECO_PASS)
set report $::env(REPORTS_DIR)/5_8_clock_${pass}[expr {$pass eq "trunk" ? "_$::env(TOP_CLOCK_ECO_ROUND)" : ""}]_drc.rpt
set skip_file $::env(RESULTS_DIR)/6_1_fill.skip

# Read the pre-route's procedures without running its passes
set stream [open $::env(TOP_FLOW)/clock_preroute.tcl]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc (top_drop_repeated_access|top_pin_boxes|top_rule_breaks|top_subtract|top_set_wire_type) } $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream
foreach name {top_drop_repeated_access top_pin_boxes top_rule_breaks top_subtract top_set_wire_type} {
  if {[info procs $name] eq ""} {
    utl::error FLW 980 "the clock pre-route script no longer defines $name"
  }
}
top_drop_repeated_access

# Tell trunk nets from leaf nets as the manufacturability check does
set queue {}
foreach name {clk_core hclk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 981 "clock port $name has no net"
  }
  lappend queue [$bterm getNet]
}
set trunk_nets {}
set leaf_nets {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set next ""
    if {[$master isBlock]} {
      if {[$master getName] ne "eqm_link"} {
        set leaf 1
      }
      continue
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    } elseif {$pin eq "CLK"} {
      set leaf 1
      continue
    } else {
      utl::error FLW 982 "clock net [$net getName] reaches [$inst getName]/$pin ([$master getName]), of no kind the rule knows"
    }
    if {$next ne "" && $next ne "NULL" && [lsearch -exact $queue $next] < 0} {
      lappend queue $next
    }
  }
  if {$leaf} {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}

# Report wall time and peak memory, and leave
proc top_clock_pass_end {} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] match peak
  close $stream
  puts "Clock layer ECO: $::pass pass took [expr {[clock seconds] - $::start}] s, peak memory [format %.1f [expr {$peak / 1048576.0}]] GB"
  exit
}

# Count the breaking nets
set skipped {}
if {[file readable $skip_file]} {
  set stream [open $skip_file]
  set skipped [split [string trim [read $stream]]]
  close $stream
}
set breaking {}
set trunk_breaks 0
set leaf_breaks 0
foreach net $trunk_nets {
  set count [top_rule_breaks [list $net] 1]
  incr trunk_breaks $count
  if {$count && $pass eq "trunk" && [lsearch -exact $skipped [$net getName]] < 0} {
    lappend breaking [list $net $count]
  }
}
foreach net $leaf_nets {
  set count [top_rule_breaks [list $net] 0]
  incr leaf_breaks $count
  if {$count && $pass eq "leaf" && [lsearch -exact $skipped [$net getName]] < 0} {
    lappend breaking [list $net $count]
  }
}
puts "Clock layer ECO, $pass pass: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets; $trunk_breaks trunk shapes and $leaf_breaks leaf shapes break the clock-layer rule; [llength $skipped] nets left by earlier passes"

# Pick the trunk nets of this round, most shapes first, pins two windows apart
set separation [expr {2 * [[$tech findLayer M2] getSpacing]}]
set reach [expr {2 * $row_height + $separation}]
set pass_nets {}
set taken {}
foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $breaking]] {
  set net [lindex $item 0]
  set boxes [top_pin_boxes $net]
  set apart 1
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    foreach other $taken {
      lassign $other qx0 qy0 qx1 qy1
      if {max($qx0 - $px1, $px0 - $qx1, $qy0 - $py1, $py0 - $qy1) < $reach} {
        set apart 0
      }
    }
  }
  if {$pass eq "leaf" || $apart} {
    lappend pass_nets $net
    lappend taken {*}$boxes
  }
}
puts "Clock layer ECO: [llength $breaking] nets to route again, [llength $pass_nets] in this pass: [lsort [lmap net $pass_nets {$net getName}]]"
if {[llength $pass_nets] == 0} {
  top_clock_pass_end
}

# Lay the pass's blockages
set obstructions {}
if {$pass eq "leaf"} {
  foreach net $pass_nets {
    set boxes [top_pin_boxes $net]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 4 * $row_height}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 4 * $row_height}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 4 * $row_height}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 4 * $row_height}]
    foreach layer_name {M5 M6 M7} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
    }
  }
} else {
  # Cut each pin's window out of a ring as wide as the ring setting
  set ring [expr {round($::env(TOP_CLOCK_ECO_RING) * [$block getDbUnitsPerMicron])}]
  set holes {}
  set rings {}
  foreach net $pass_nets {
    foreach box [top_pin_boxes $net] {
      lassign $box px0 py0 px1 py1
      set hole [list [expr {$px0 - $row_height}] [expr {$py0 - $row_height}] [expr {$px1 + $row_height}] [expr {$py1 + $row_height}]]
      lassign $hole hx0 hy0 hx1 hy1
      lappend holes $hole
      lappend rings [list [expr {$hx0 - $ring}] [expr {$hy0 - $ring}] [expr {$hx1 + $ring}] [expr {$hy1 + $ring}]]
    }
  }
  set pieces {}
  foreach box $rings {
    set parts [list $box]
    foreach hole $holes {
      set parts [top_subtract $parts $hole]
    }
    lappend pieces {*}$parts
  }
  foreach layer_name {M2 M3 M4} {
    foreach box $pieces {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
    }
  }
}
puts "Clock layer ECO: [llength $obstructions] blockages"

# Take the wires off the pass's nets
foreach net $pass_nets {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 983 "[$net getName] has no route guides to route again from"
  }
  odb::dbWire_destroy [$net getWire]
}

# Fix every other net's wires
# The router reports a marker between a blockage and a routed wire, but not
# between a blockage and a fixed one: in the first trial of the leaf pass,
# with the other nets left routed, the first step found 9,762 markers.
set frozen {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $pass_nets $net] >= 0} continue
  if {[top_set_wire_type $net FIXED]} {
    lappend frozen $net
  }
}
puts "Clock layer ECO: wires of [llength $frozen] nets set to FIXED"

# Route the pass's nets, every other net fixed
# The first step routes the nets without wires in tiles of 28 gcells, and
# each repair step routes them again in the tiles of 14 gcells that hold a
# marker. A repair step can stop on DRT-1231, as in the top's ECO, and the
# next one goes on.
set signal_range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $signal_range -clock $signal_range
detailed_route -single_step_dr -output_drc $report -verbose 1
drt::step_dr 28 0 3 8 0 64 0.95 3 1
set cost 64
set stops 0
foreach offset {-10 0 -5 -2 -7 -12 -10 0 -5} {
  if {[drt::detailed_route_num_drvs] == 0} break
  if {[catch {drt::step_dr 14 $offset 8 8 32 $cost 0.95 3 1} message]} {
    if {[incr stops] > 4 || ![string match "*1231*" $message]} {
      error $message
    }
    puts "Clock layer ECO: repair step at offset $offset stopped on DRT-1231, the next step goes on"
  }
  set cost [expr {min(2 * $cost, 512)}]
}
set markers [drt::detailed_route_num_drvs]
drt::step_end
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $frozen {
  top_set_wire_type $net ROUTED
}

# Keep the result only without markers and without more breaking shapes
set before 0
foreach item $breaking {
  if {[lsearch -exact $pass_nets [lindex $item 0]] >= 0} {
    incr before [lindex $item 1]
  }
}
set unrouted [lmap net $pass_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
set own [top_rule_breaks $pass_nets [expr {$pass eq "trunk"}]]
puts "Clock layer ECO: $pass pass routed [llength $pass_nets] nets with $markers markers, blockages included, [llength $unrouted] without a wire, $own shapes of theirs break the rule ($before before)"
set pass_names [lmap net $pass_nets {$net getName}]
set keep [expr {$markers == 0 && [llength $unrouted] == 0 && $own <= $before}]
if {$keep} {
  set left [lmap net $pass_nets {expr {[top_rule_breaks [list $net] [expr {$pass eq "trunk"}]] ? [$net getName] : [continue]}}]
} else {
  set left {}
  if {[file readable $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(\S+)$} $source match name] && [lsearch -exact $pass_names $name] >= 0} {
            lappend left $name
          }
        }
      }
    }
    close $stream
  }
  set left [lsort -unique [concat $left $unrouted]]
  if {[llength $left] == 0} {
    set left $pass_names
  }
}

# List the nets that later passes leave alone
if {[llength $left]} {
  set stream [open $skip_file a]
  puts $stream [join $left "\n"]
  close $stream
}
if {!$keep} {
  puts "Clock layer ECO: database left as it was; [llength $left] nets keep their old wires: $left"
  top_clock_pass_end
}
puts "Clock layer ECO: [llength $left] nets of the pass still break the rule and are left to their new wires: $left"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set trunk_breaks [top_rule_breaks $trunk_nets 1]
set leaf_breaks [top_rule_breaks $leaf_nets 0]
puts "Clock layer ECO: after the $pass pass, $trunk_breaks trunk shapes and $leaf_breaks leaf shapes break the clock-layer rule"
top_clock_pass_end
