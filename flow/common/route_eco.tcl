# Repair and clean-up on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LINK_COMMON)/stage_summary.tcl
source $::env(LINK_COMMON)/padding.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the routed wires into both corners
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
link_stage_summary "routed, before the ECO"

# Record every cell as it stands, with its nets
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Repair capacitance and slew on the extracted wires
# The fast corner's capacitance limits are the lower ones, and the estimate
# at global route can leave a routed output over them (_22032_/Y at 24.1 fF
# against 23.0 in one run), so the limits are repaired again here.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose

# Repair setup and hold on the extracted wires
set margin $::env(LINK_ECO_HOLD_MARGIN)
if {$::env(LINK_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $margin -verbose

# Legalize only new and resized cells
# Unchanged cells are locked around the legalizer, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that the repair added, resized, moved or removed
set changed {}
set left_nets {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location orient
  # A swap between the LVT and SLVT views counts too, because their pin
  # shapes differ: the wires of a cell swapped in place ended short of its
  # pins (four opens at sign-off).
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed $inst
  }
}
dict for {name record} $before {
  if {![dict exists $present $name]} {
    lappend left_nets {*}[lindex $record 3]
  }
}

# Find the nets that the router left with violations
set marked [dict create]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file readable $report]} {
  set stream [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {$name ni {VDD VSS}} {
      dict set marked $name 1
    }
  }
  close $stream
} else {
  puts "link ECO: no router report $report"
}

# Take the wires off every touched and marked net
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [concat [dict keys $marked] $left_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "link ECO: [llength $changed] cells added, resized or moved, [llength [lsort -unique $left_nets]] nets of removed cells, [dict size $marked] nets left with violations, [dict size $nets] nets to route again"

# Route the nets again
# Route the nets until the router ends clean
# The router can stop on a pin of an untouched net that lost its access
# point next to a new cell (DRT-1231). The wires of that net come off too,
# and the router runs again on the guides that the net keeps. Markers that
# a run leaves take the wires off their nets for the next run.
global_route -end_incremental
set report $::env(REPORTS_DIR)/5_eco_drc.rpt
set attempts 0
while {[dict size $nets]} {
  incr attempts
  if {$attempts > 6} {
    utl::error FLW 952 "ECO routing left markers after [expr {$attempts - 1}] runs (see $report)"
  }
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(LINK_ECO_ROUTE_PASSES) -verbose 1} message]
  set routed_log [utl::teeStringEnd]
  set nets [dict create]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $routed_log -> pin_name]} {
      utl::error FLW 953 "ECO routing stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 954 "ECO routing stopped on $pin_name, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "link ECO: $pin_name has no access point, routing [$net getName] again"
    dict set nets [$net getName] $net
  } elseif {[file readable $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream

    # Free the marked nets and the signal nets of every cell within 3 um of a
    # marker, since the marked nets alone come back the same way.
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {3 * $dbu}]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set left [expr {round($x0 * $dbu) - $reach}]
      set bottom [expr {round($y0 * $dbu) - $reach}]
      set right [expr {round($x1 * $dbu) + $reach}]
      set top [expr {round($y1 * $dbu) + $reach}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    if {[dict size $nets]} {
      puts "link ECO: markers left, routing [dict size $nets] nets around them again"
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
