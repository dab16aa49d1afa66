# Top ECO on the routed database: clock balance, repair, and a route of
# what changed

# The top's ECO differs from the partition's (route_eco.tcl) in three ways.
# It balances the clock on the routed parasitics first, since the tree was
# built on estimates that missed the routed arrivals by up to 60 ps. It
# routes in the router's single steps: one incremental sweep that routes
# only the nets without wires, then repair steps that touch only the tiles
# that hold a marker. The plain detailed_route swept the whole top three
# times over with its first passes (25 minutes for 80% of the first, 20 GB,
# run 2026-12-26-top-routed). And it writes what it did into the log by
# class, for the run records.

# The ECO runs in two rounds (TOP_ECO_ROUND). The first starts from the
# detailed route; the second starts from the first round's routed result,
# extracted again, and repairs what the first round's reroute moved: the
# repairs time the nets that they make on placement estimates, and their
# routes go round the partitions (setup -13.8 ps on 18 endpoints and slew
# over on 29 pins after the first round alone, run
# 2026-12-27-top-eco-detours). Each round reads the markers that the route
# before it left, and writes its own router report.
set top_eco_round [expr {[info exists ::env(TOP_ECO_ROUND)] ? $::env(TOP_ECO_ROUND) : 1}]
if {$top_eco_round == 1} {
  set top_eco_input 5_route
  set top_eco_markers $::env(REPORTS_DIR)/5_route_drc.rpt
  set top_eco_report $::env(REPORTS_DIR)/5_eco_drc.rpt
} elseif {$top_eco_round == 2} {
  set top_eco_input 5_5_eco
  set top_eco_markers $::env(REPORTS_DIR)/5_eco_drc.rpt
  set top_eco_report $::env(REPORTS_DIR)/5_6_eco_drc.rpt
} else {
  utl::error FLW 969 "top ECO: round $top_eco_round is neither 1 nor 2"
}
# The second round takes its own settings in place of some of the first
# round's (TOP_ECO2_SETTINGS, a section of the config of its own, so that a
# change there runs only the second round again). Its setup repair neither
# removes buffers nor clones gates: the removal joins two nets' global
# routes and stopped on a pin off the first round's route (GRT-0703), and a
# cloned clock gate makes a new clock net.
set top_eco_setup_options {}
if {$top_eco_round == 2} {
  foreach setting $::env(TOP_ECO2_SETTINGS) {
    if {![regexp {^(\w+)=(\S+)$} $setting -> name value] || ![info exists ::env($name)]} {
      utl::error FLW 970 "top ECO: TOP_ECO2_SETTINGS holds $setting, which sets no setting of the first round"
    }
    set ::env($name) $value
  }
  set top_eco_setup_options {-skip_buffer_removal -skip_gate_cloning}
}
puts "top ECO: round $top_eco_round on $top_eco_input.odb, setup margin $::env(TOP_ECO_SETUP_MARGIN) ps, hold margin $::env(LINK_ECO_HOLD_MARGIN) ps, clock balance $::env(TOP_ECO_CLOCK), clock slew $::env(TOP_ECO_CLOCK_SLEW) ps, detours $::env(TOP_ECO_DETOUR) um"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $top_eco_input.odb $top_eco_input.sdc

# Worst slack and total negative slack of one side at one corner; the
# worst path when none fails, and none where nothing is timed
proc top_eco_slack {corner side} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_delay $side -corner $corner]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return [list $worst $total]
}

proc top_eco_summary {stage} {
  lassign [top_eco_slack slow max] worst total
  puts "top ECO $stage: setup at slow WNS $worst ps, TNS [format %.1f $total] ps"
  lassign [top_eco_slack fast min] worst total
  puts "top ECO $stage: hold at fast WNS $worst ps, TNS [format %.1f $total] ps"
  report_design_area
}
source $::env(LINK_COMMON)/padding.tcl
source $::env(TOP_FLOW)/trunk.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]

# Routing layers of the clock nets, as at global route (the global router
# keeps leaf nets to the signal layers by itself). A clock range of M2 to M4
# cannot serve here: the global route stops on the partitions' clock pins,
# which lie on M5 (GRT-0029).
source $::env(TOP_FLOW)/clock_layers.tcl

# Read the routed wires into both corners
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# The wires are read as reduced models, which the resizer keeps; it
# estimates afresh every net that it finds without one.
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $::env(RESULTS_DIR)/$top_eco_input.spef
}

# Estimate every net that the ECO changes from its placement
# Without a source the resizer timed each net that it split or made on the
# wire load models, which this platform leaves empty, so with no wire at
# all (EST-0027). On the fourth layout that hid a hold miss of 1.3 ps on a
# scan input whose net repair_design had split, and the repairs' setup
# estimate read -43.2 ps against -68.2 after the reroute (run
# 2026-12-27-top-fourth-layout). With the full networks of the SPEF the
# resizer estimated every net that it looked at again, the routed clock
# tree too (setup -505.9 ps in a trial).
est::set_parasitics_src placement
top_eco_summary "routed, before the ECO"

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

# Record the nets, and those that have wires
set wired [dict create]
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

remove_fillers

# Take the tree builder's spacing rule off the clock nets
# Read back from the database, the routed wires of the clock nets under
# that rule (double spacing) carry router markers at their pins, against the
# cells' own shapes and the rails, that the detailed route did not report.
# On the routed third top the router's first step, with nothing changed and
# nothing to route, found 6,001 markers in 30% of the die with the rule on
# (stopped there) and 6 over the whole die with it off its 640 nets. In the
# earlier probe that freed 190 signal nets, 10,004 of the 10,150 markers it
# reported named a clock net under the rule. The wires stay as routed and
# meet the default rule, which the nets routed again here also take.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "top ECO: spacing rule taken off $ndr_nets clock nets"
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The timer writes bus brackets plain and the database escaped: find each
# from the other's name
proc top_eco_db_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "top ECO: no instance $name in the database"
}

proc top_eco_sta_pin {inst input} {
  set name [$inst getName]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {\[ \\\[ \] \\\]} $name]] {
    set pin [get_pins -quiet $candidate/$input]
    if {[llength $pin] == 1} { return $pin }
  }
  error "top ECO: no pin $name/$input in the timer"
}

# Delay buffers ahead of a clock input, beside its cell
proc top_eco_delay {inst input count} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [[$inst findITerm $input] getNet]
    set bx [expr {max([$core xMin] / $dbu + 1.0, min([$core xMax] / $dbu - 2.0, $x / $dbu - 1.0 - $index))}]
    # The net takes a name of its own: a net and a cell of one name made the
    # parasitic reader take the net's nodes for the cell's pins (STA-1652 on
    # 206 nodes in the first routed ECO of the third layout).
    insert_buffer -net [$net getName] -buffer_cell $::top_delay_buffer \
        -load_pins [list [top_eco_sta_pin $inst $input]] \
        -location [list $bx [expr {$y / $dbu}]] \
        -buffer_name clk_eco_delay -net_name clk_eco_delay_net
  }
  foreach net [$block getNets] {
    if {[string match clk_eco_delay_net* [$net getName]]} { $net setSigType CLOCK }
  }
}

proc top_eco_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return CLK }
  if {[string match BUF* $master]} { return A }
  return ""
}

# Partition clock pins by the buffer that drives them, late at slow
proc top_eco_pin_groups {} {
  set groups [dict create]
  foreach pin [get_pins */clk_core] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "eqm_link"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "top ECO: [get_full_name $pin] has no single driver" }
    dict lappend groups [get_property [get_cells -of_objects $driver] full_name] [top_late $pin]
  }
  return $groups
}

# The clock through the hierarchy, as the tree balance sees it: the top's
# registers, the partition pins, and the partitions' registers from the
# pins and the slow view's clock tree paths (late, slow)
proc top_eco_clock_figures {} {
  lassign [top_link_tree_paths] tree_min tree_max
  set top [lsort -real [concat {*}[dict values [top_leaf_arrivals]]]]
  set pins [lsort -real [concat {*}[dict values [top_eco_pin_groups]]]]
  set top_high [lindex $top [expr {int(0.995 * ([llength $top] - 1))}]]
  return [list [lindex $top 0] $top_high [lindex $top end] [lindex $pins 0] [lindex $pins end] \
      [expr {[lindex $pins 0] + $tree_min}] [expr {[lindex $pins end] + $tree_max}]]
}

proc top_eco_report_clock {stage} {
  lassign [top_eco_clock_figures] top_low top_high top_max pin_low pin_high link_low link_high
  set low [expr {min($top_low, $link_low)}]
  set high [expr {max($top_max, $link_high)}]
  puts [format "top ECO clock %s: top registers %.1f to %.1f ps (99.5%% below %.1f); partition pins %.1f to %.1f ps; partition registers %.1f to %.1f ps; spread %.1f ps (late, slow, routed)" \
      $stage $top_low $top_max $top_high $pin_low $pin_high $link_low $link_high [expr {$high - $low}]]
}

# Balance the clock on the routed parasitics
# Every delay is planned on the routed timing before any cell is added: a
# net that the ECO splits loses its extracted parasitics until it is routed
# again, and arrivals read after the first insertion were off by up to
# 80 ps in the first trial on the second routed top. One delay buffer
# counts step ps (its cell delay at slow).
# - Partition pins: each pin buffer gets the delay that brings its latest
#   pin to the latest pin of all, and every pin buffer as much again as
#   brings the partitions' last register (pin plus the slow view's longest
#   clock tree path) up to the top's latest (its 99.5th percentile), so
#   that the partitions' own spread covers the top's late registers, not
#   their early ones. On the second routed top the partitions' registers
#   ran 425 to 541 ps against the top's 443 to 565 (late, slow).
# - Top leaf drivers: each whose registers arrive on average more than
#   window ps before the block's latest register gets delay ahead of it.
proc top_eco_plan_clock {window step} {
  lassign [top_link_tree_paths] tree_min tree_max
  set plan [dict create]
  set groups [top_eco_pin_groups]
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]]]
  set top [lsort -real [concat {*}[dict values [top_leaf_arrivals]]]]
  set top_high [lindex $top [expr {int(0.995 * ([llength $top] - 1))}]]
  set shift [expr {max(0, int(round(($top_high - $latest - $tree_max) / $step)))}]
  set pins 0
  dict for {name arrivals} $groups {
    set count [expr {int(round(($latest - [tcl::mathfunc::max {*}$arrivals]) / $step)) + $shift}]
    if {$count >= 1} {
      dict set plan $name [list A $count]
      incr pins $count
    }
  }
  set high [expr {max($top_high, $latest + $shift * $step + $tree_max)}]
  set ::top_eco_high $high
  set target [expr {$high - $window}]
  set leaves 0
  set skipped 0
  dict for {name arrivals} [top_leaf_arrivals] {
    set count [expr {int(round(($target - [top_mean $arrivals]) / $step))}]
    if {$count < 1} continue
    set input [top_eco_clock_input [top_eco_db_inst $name]]
    if {$input eq ""} {
      incr skipped
      continue
    }
    dict set plan $name [list $input $count]
    incr leaves $count
  }
  puts [format "top ECO: clock plan, %d delay buffers ahead of partition pin buffers (%d each for the shift), %d ahead of leaf drivers raised to %.1f ps, %d leaf drivers of another kind left" \
      $pins $shift $leaves $target $skipped]
  return $plan
}

# Registers of clk_core with a path from or to a block port other than the
# clocks, the scan enable and the AHB ports (on hclk), and their mean clock
# arrival (late, slow). Their skew
# about that mean is judged at sign-off.
proc top_eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core hclk scan_en test_mode} || [string match ahb* $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match ahb* [get_full_name $port]]} { lappend outputs $port }
  }
  # The timer has no fanout search here, so the registers come from the
  # timed paths: every endpoint of a path from an input, every startpoint
  # of a path to an output (registered outputs have one each)
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set registers [dict create]
  foreach pin $pins {
    if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set arrivals {}
  foreach name [dict keys $registers] {
    set cell [dict get $registers $name]
    if {[get_property $cell ref_name] eq "eqm_link" || [string match ICG* [get_property $cell ref_name]]} {
      dict unset registers $name
      continue
    }
    lappend arrivals [top_late [get_pins -of_objects $cell -filter "name == CLK"]]
  }
  set mean [top_mean $arrivals]
  puts [format "top ECO: %d port registers, mean clock arrival %.1f ps (late, slow)" [dict size $registers] $mean]
  return [list $registers $mean]
}

# Delay buffers that a plan puts on the clock path of a pin, from the pin
# up through its drivers to the port
proc top_eco_planned_above {plan pin} {
  set count 0
  for {set level 0} {$level < 40} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $plan $name]} { incr count [lindex [dict get $plan $name] 1] }
    set pin [get_pins -quiet -of_objects $cell -filter "name == A"]
    if {![llength $pin]} { set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] }
    if {[llength $pin] != 1} break
  }
  return $count
}

# Worst slack at a set of pins (slack_max or slack_min), or a large number
proc top_eco_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

# Useful skew at the failing endpoints
# The worst setup class of the top is a release register in the spine to
# the enable of a clock gate at a link edge: a data path of about 1,000 ps
# whose gate is clocked 110 ps before its launch (run 2026-12-26-top-routed,
# and the tree of commit de20848 at -82.8 ps). Where a failing endpoint's
# clock input (a gate's, or a register's) can take delay, it gets delay
# buffers ahead of it: as many as the miss needs after the clock plan, but
# no more than the setup slack of the paths that its registers launch and
# the hold slack of the paths that they, and a gate's enable, capture
# allow, each less margin ps and less the plan's delay there. No register
# may end up later than the latest arrival that the clock plan aims at
# (::top_eco_high): on the third routed top the latest clock pin after the
# ECO (g_link[3].u_crossbar.u_output.skid_data[0], skew 110.8 ps at slow
# through the hierarchy, run 2026-12-26-top-eco-spacing-rule) sat under a
# useful-skew delay buffer ahead of its clock gate.
proc top_eco_plan_skew {plan step margin} {
  set block [ord::get_db_block]
  lassign [top_eco_port_registers] port_registers port_mean
  set port_limit [expr {$port_mean + $::env(TOP_ECO_PORT_SKEW)}]
  set planned [dict create]
  set endpoints 0
  set held 0
  set added 0
  # Read the paths out first: a slack asked of a pin below updates the
  # timer, which frees the path objects (a crash on the second path in the
  # first trial).
  set items {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    lappend items [list [get_property $path slack] [get_property $path endpoint] [get_property $path startpoint]]
  }
  foreach item $items {
    lassign $item slack pin startpoint
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {$ref eq "eqm_link" || [dict exists $planned $name]} continue
    if {[string match ICG* $ref]} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] -filter "direction == input"]
      set registers {}
      foreach load $loads {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load name] eq "CLK" && ![string match ICG* [get_property $load_cell ref_name]]} {
          lappend registers $load_cell
        }
      }
      set hold_pins [get_pins -of_objects $cell -filter "name == ENA"]
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
      set registers [list $cell]
      set hold_pins {}
    } else {
      continue
    }
    dict set planned $name 1
    incr endpoints
    set outputs {}
    foreach register $registers {
      foreach output [get_pins -quiet -of_objects $register -filter "direction == output"] {
        lappend outputs $output
      }
      foreach input [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $input name] ne "CLK"} { lappend hold_pins $input }
      }
    }
    # Delay that the plan puts ahead of this endpoint's clock input, and
    # ahead of its launching leaf
    set own 0
    if {[dict exists $plan $name]} { set own [lindex [dict get $plan $name] 1] }
    set launch 0
    # A port as startpoint has no cell, and no leaf
    set start_clock {}
    if {![catch {get_cells -quiet -of_objects $startpoint} start_cell] && [llength $start_cell]} {
      set start_clock [get_pins -quiet -of_objects $start_cell -filter "name == CLK"]
    }
    set start_net [expr {[llength $start_clock] ? [get_nets -quiet -of_objects $start_clock] : {}}]
    if {[llength $start_net]} {
      set driver [get_pins -quiet -of_objects $start_net -filter "direction == output"]
      if {[llength $driver] == 1} {
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $plan $leaf]} { set launch [lindex [dict get $plan $leaf] 1] }
      }
    }
    set need [expr {int(ceil((-$slack - ($own - $launch) * $step) / $step))}]
    set room [expr {min([top_eco_pin_slack $outputs slack_max], [top_eco_pin_slack $hold_pins slack_min]) - $margin - $own * $step}]
    # Nor past the plan's latest arrival
    foreach register $registers {
      set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
      set predicted [expr {[top_late $clock_pin] + [top_eco_planned_above $plan $clock_pin] * $step}]
      if {[get_full_name $register] eq $name} { set predicted [expr {$predicted + $own * $step}] }
      set room [expr {min($room, $::top_eco_high - $predicted)}]
    }
    # A port register may not move past the port registers' mean arrival
    # by more than the port skew allows
    foreach register $registers {
      if {[dict exists $port_registers [get_full_name $register]]} {
        set arrival [top_late [get_pins -of_objects $register -filter "name == CLK"]]
        set room [expr {min($room, $port_limit - $arrival - $own * $step)}]
      }
    }
    set count [expr {min($need, int(floor($room / $step)))}]
    if {$count < 1} {
      if {$need >= 1} { incr held }
      continue
    }
    set input [top_eco_clock_input [top_eco_db_inst $name]]
    if {$input eq ""} { set input CLK }
    dict set plan $name [list $input [expr {$own + $count}]]
    incr added $count
  }
  puts "top ECO: useful skew, $endpoints failing endpoints with a clock input, $added delay buffers, $held without room"
  return $plan
}

# Clock pin slew
# Sign-off judges the slew at every clock pin at TT against 60 ps. On the
# second routed top 21 pins were over, up to 102 ps, all under a leaf driver
# (a tree buffer or a clock gate) with 8 to 17 registers; on the flow's own
# extraction the same pins read up to 108 ps at slow (run
# 2026-12-26-top-routed). Each leaf driver with a register clock pin over
# the limit (late, slow, routed) takes the next size of its kind, two sizes
# where the pin is a third over.
set ::top_eco_sizes {
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}
proc top_eco_clock_slew {limit reach} {
  set worst [dict create]
  set far_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eqm_link"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [top_eco_pin_xy $pin] px py
    lassign [top_eco_pin_xy $driver] dx dy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($px - $dx) + abs($py - $dy) > $reach * $dbu} { lappend far_pins $pin }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
  }
  set resized 0
  set left 0
  dict for {name slew} $worst {
    set inst [top_eco_db_inst $name]
    set master [[$inst getMaster] getName]
    set steps [expr {$slew > 1.33 * $limit ? 2 : 1}]
    set next ""
    foreach ladder $::top_eco_sizes {
      set index [lsearch -exact $ladder $master]
      if {$index >= 0} {
        set next [lindex $ladder [expr {min($index + $steps, [llength $ladder] - 1)}]]
        if {$next eq $master} { set next "" }
      }
    }
    if {$next eq ""} {
      incr left
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr resized
  }
  puts [format "top ECO: clock pin slew over %.0f ps under %d leaf drivers; %d resized, %d at their largest size or of another kind" \
      $limit [dict size $worst] $resized $left]

  # Give each far pin over the limit a buffer of its own
  # Sizing the driver does not help a pin at the end of a long M2 branch:
  # g_link[3].u_enq_under.out_valid sits 95 um east of its BUFx16f leaf
  # driver, and read 81.2 ps at TT after the fourth layout's ECO (run
  # 2026-12-27-top-fourth-layout). A buffer halfway along the branch halves
  # the wire that each stage drives.
  set split 0
  foreach pin $far_pins {
    lassign [top_eco_pin_xy $pin] px py
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lassign [top_eco_pin_xy $driver] dx dy
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $::top_delay_buffer -load_pins [list $pin] \
        -location [list [expr {($px + $dx) / 2 / $dbu}] [expr {($py + $dy) / 2 / $dbu}]] \
        -buffer_name clk_eco_split -net_name clk_eco_split_net
    incr split
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_eco_split_net* [$net getName]]} { $net setSigType CLOCK }
  }
  puts "top ECO: $split register clock pins over $limit ps and more than $reach um from their leaf driver get a buffer of their own"
}

# Long routed wires: buffers on the route
# The resizer judges a wire by the Steiner tree of its pins, which runs
# straight over the partitions, while the routed wire goes round them in
# the channels. On the third routed top, wire17849 and wire17848 stand
# 127 um apart and the wire between them runs 254 um (44 fF, 8 kOhm): 559
# ps of slew at wire17848/A against 320. repair_design on the routed
# parasitics, also with -max_wire_length 150 or a 25% slew margin, left
# 201 to 245 pins over the limit, and sign-off read 101 over after the ECO
# (run 2026-12-26-top-eco-spacing-rule). The same wires carry the worst
# setup path (54 fF and 175 ps between place11335 and place11334).
# Each net that the ECO has not changed, with a load pin over slew ps
# (slow, routed) or a driver over it, and each such net on a failing setup
# path whose routed wire is longer than length um, gets one buffer for its
# far loads, at the point of its own route whose distances to the driver
# and to those loads are most nearly equal. The step runs ahead of the
# repairs, which then see its buffers.
proc top_eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    }
  }
  $iterator -delete
  $path -delete
  $piece -delete
  return $length
}

# The point of a net's route, in dbu, whose distances to a and b are most
# nearly equal
proc top_eco_wire_point {net ax ay bx by} {
  set best ""
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      set cx [expr {($x0 + $x1) / 2}]; set cy [expr {($y0 + $y1) / 2}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set points [list [list $x0 $cy] [list $cx $cy] [list $x1 $cy]]
      } else {
        set points [list [list $cx $y0] [list $cx $cy] [list $cx $y1]]
      }
      foreach point $points {
        lassign $point px py
        set cost [expr {abs((abs($px - $ax) + abs($py - $ay)) - (abs($px - $bx) + abs($py - $by)))}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $px $py] }
      }
    }
  }
  $iterator -delete
  $path -delete
  $piece -delete
  return [lrange $best 1 2]
}

proc top_eco_pin_xy {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {[llength [get_ports -quiet $name]]} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [top_eco_db_inst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The database's net of a name that the timer writes
proc top_eco_db_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

# A net whose cells the ECO has neither added, resized nor moved
set ::top_eco_joined [dict create]
proc top_eco_net_unchanged {net before} {
  if {[dict exists $::top_eco_joined [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      return 0
    }
  }
  return 1
}

proc top_eco_routed_wires {before slew_target length_limit cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  # far loads to buffer, by net name
  set far [dict create]
  set slew_nets 0
  set path_nets 0
  # Nets with a slew over the target
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    if {[top_eco_wire_length $net] < 40 * $dbu || ![top_eco_net_unchanged $net $before]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} { set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]] }
    if {![llength $sta_net]} continue
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    set over {}
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $slew_target} { lappend over $load }
    }
    if {![llength $over]} {
      set slew [get_property $driver slew_max]
      if {$slew eq "" || $slew <= $slew_target} continue
      # The driver is over: its loads beyond half of the farthest
      lassign [top_eco_pin_xy $driver] dx dy
      set distances [lmap load $loads {lassign [top_eco_pin_xy $load] lx ly; expr {abs($lx - $dx) + abs($ly - $dy)}}]
      set reach [tcl::mathfunc::max {*}$distances]
      foreach load $loads distance $distances {
        if {$distance > $reach / 2} { lappend over $load }
      }
    }
    if {[llength $over]} {
      dict set far [$net getName] [list $driver $over]
      incr slew_nets
    }
  }
  # Long nets of failing setup paths
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous direction] eq "output"} {
        set net [top_eco_db_net [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && ![dict exists $far [$net getName]] && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && ![$net isDoNotTouch] && ![llength [$net getBTerms]] && [$net getWire] ne "NULL"} {
          if {[top_eco_wire_length $net] > $length_limit * $dbu && [top_eco_net_unchanged $net $before]} {
            dict set far [$net getName] [list $previous [list $pin]]
            incr path_nets
          }
        }
      }
      set previous $pin
    }
  }
  # Buffer each net's far loads at a point of its route
  set count 0
  dict for {name entry} $far {
    lassign $entry driver loads
    set net [$block findNet $name]
    lassign [top_eco_pin_xy $driver] dx dy
    set sx 0; set sy 0
    foreach load $loads { lassign [top_eco_pin_xy $load] lx ly; set sx [expr {$sx + $lx}]; set sy [expr {$sy + $ly}] }
    set cx [expr {$sx / [llength $loads]}]; set cy [expr {$sy / [llength $loads]}]
    lassign [top_eco_wire_point $net $dx $dy $cx $cy] px py
    if {$px eq ""} {
      utl::error FLW 965 "top ECO: $name has no wire to put a buffer on"
    }
    # The buffer takes the driver's own cell where the driver is a buffer:
    # on the fourth layout a BUFx6f in the middle of a wire driven by a
    # BUFx16f put 97.8 ps into the worst setup path (run
    # 2026-12-27-top-fourth-layout)
    set buffer $cell
    if {![get_property $driver is_port]} {
      set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match BUF* $driver_cell] && [string compare $driver_cell $cell] != 0
          && [lsearch -exact [lindex $::top_eco_sizes 1] [regsub {_ASAP7_75t_.*} $driver_cell {_ASAP7_75t_L}]] > [lsearch -exact [lindex $::top_eco_sizes 1] $cell]} {
        set buffer $driver_cell
      }
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $driver]] -buffer_cell $buffer -load_pins $loads \
        -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] -buffer_name eco_wire -net_name eco_wire_net
    incr count
  }
  puts "top ECO: routed wires, $slew_nets nets with a pin over $slew_target ps, $path_nets nets over $length_limit um on failing setup paths, $count buffers on their routes"
}

# Copy a cell to a place, with the same inputs, and let the copy drive
# one load pin
set ::top_eco_copy_count 0
proc top_eco_copy {name x y load} {
  set block [ord::get_db_block]
  set original [top_eco_db_inst $name]
  set copy eco_detour_copy[incr ::top_eco_copy_count]
  set inst [odb::dbInst_create $block [$original getMaster] $copy]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set outputs 0
  foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      [$inst findITerm [[$iterm getMTerm] getName]] connect $net
    } elseif {[$iterm isOutputSignal]} {
      set copy_net [odb::dbNet_create $block ${copy}_net]
      [$inst findITerm [[$iterm getMTerm] getName]] connect $copy_net
      incr outputs
    }
  }
  if {$outputs != 1} {
    utl::error FLW 967 "top ECO: $name has $outputs outputs, and the detour step copies only cells with one"
  }
  set load_name [get_full_name $load]
  set slash [string last / $load_name]
  set load_iterm [[top_eco_db_inst [string range $load_name 0 [expr {$slash - 1}]]] findITerm [string range $load_name [expr {$slash + 1}] end]]
  $load_iterm disconnect
  $load_iterm connect $copy_net
  return $inst
}

# Detours on failing setup paths
# The placer put some logic of a path far from both of its path
# neighbours, where its other inputs are: on the fourth layout the input
# gnt6_ready at the south edge passes an OR3 and an inverter in the spine,
# 125 um north, on its way to the enable of a clock gate 40 um from the
# port (-68.2 ps), and the release class runs from a NAND at the south edge
# up to a NOR and an AND2 in the spine and back down to an AND3 beside the
# NAND (-33.9 ps; run 2026-12-27-top-fourth-layout). Along each failing
# path the buffers are skipped, and wherever the logic between two logic
# cells (or a port) strays by at least excursion um, and by at least twice
# their distance, from the way between them, that logic goes beside the
# later of the two and the path's buffers between them come out. A cell
# whose loads off the path cannot wait for the longer way is copied there
# instead. The repairs below then buffer the inputs that grew long.
# A load off the path must keep its slack over 1 ps for every um that its
# driver moves away, about what the buffered wires of the fourth layout
# cost at slow (the gnt6_ready path ran 250 um of them in some 300 ps), and
# 20 ps more.
set ::top_eco_detour_cost 1.0
set ::top_eco_detour_margin 20.0
# The step moves at most three logic cells of a detour. Longer runs share
# their cells with other paths, which the check of the loads off the path
# does not follow beyond one cell: moving seven cells of the register
# block's link_target paths at once left its link_rdata paths at -233.8
# ps in a trial.
set ::top_eco_detour_cells 3
proc top_eco_detours {excursion} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set items {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_property $point pin]
    }
    lappend items $points
  }
  set moved [dict create]
  set removed [dict create]
  set paths 0
  set copies 0
  set touched [dict create]
  foreach points $items {
    # The path's logic cells and its buffers, in order
    set anchors {}
    set buffers_after {}
    set last [llength $points]
    for {set index 0} {$index < $last} {incr index} {
      set pin [lindex $points $index]
      set is_end [expr {$index == $last - 1}]
      if {!$is_end && [get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
      if {[get_property $pin is_port]} {
        if {$index > 0 && !$is_end} continue
        lappend anchors [list [get_full_name $pin] port [top_eco_pin_xy $pin]]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set lib_cell [get_lib_cells -of_objects $cell]
      set sequential [llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]
      set inst [top_eco_db_inst $name]
      set master [$inst getMaster]
      if {$sequential || $is_end || [$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        set kind fixed
      } elseif {[get_property $lib_cell is_buffer]} {
        # Port buffers stay at their ports
        set port_net 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set port_net 1 }
        }
        if {!$port_net && [llength $anchors]} { lappend buffers_after [list [llength $anchors] $name] }
        continue
      } else {
        set kind logic
      }
      lassign [$inst getLocation] x y
      lappend anchors [list $name $kind [list $x $y] $index]
    }
    # Innermost detours first
    set count [llength $anchors]
    set taken {}
    for {set span 2} {$span < $count} {incr span} {
      for {set first 0} {$first + $span < $count} {incr first} {
        set second [expr {$first + $span}]
        set clash 0
        foreach pair $taken {
          lassign $pair a b
          if {$first < $b && $second > $a} { set clash 1 }
        }
        if {$clash} continue
        lassign [lindex $anchors $first 2] ax ay
        lassign [lindex $anchors $second 2] bx by
        set direct [expr {abs($ax - $bx) + abs($ay - $by)}]
        set stray 0
        set movable 1
        for {set inner [expr {$first + 1}]} {$inner < $second} {incr inner} {
          lassign [lindex $anchors $inner 2] cx cy
          set detour [expr {(abs($ax - $cx) + abs($ay - $cy) + abs($cx - $bx) + abs($cy - $by) - $direct) / 2.0}]
          set stray [expr {max($stray, $detour)}]
          if {[lindex $anchors $inner 1] ne "logic" || [dict exists $moved [lindex $anchors $inner 0]]} { set movable 0 }
        }
        if {!$movable || $span - 1 > $::top_eco_detour_cells || $stray < $excursion * $dbu || $stray < 2 * $direct} continue
        # Loads off the path must have the slack for their longer way
        # Inputs lose nothing, since the path goes on to the later cell. A
        # cell whose other loads cannot wait is copied instead, and the copy
        # drives the path.
        set span_cells [dict create]
        for {set inner [expr {$first + 1}]} {$inner <= $second} {incr inner} {
          dict set span_cells [lindex $anchors $inner 0] 1
        }
        foreach entry $buffers_after {
          dict set span_cells [lindex $entry 1] 1
        }
        set actions {}
        for {set inner [expr {$first + 1}]} {$inner < $second} {incr inner} {
          set cell [get_cells [lindex $anchors $inner 0]]
          lassign [lindex $anchors $inner 2] cx cy
          set action move
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {![llength $net]} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
              if {![get_property $load is_port] && [dict exists $span_cells [get_full_name [get_cells -of_objects $load]]]} continue
              lassign [top_eco_pin_xy $load] lx ly
              set longer [expr {(abs($lx - $bx) + abs($ly - $by) - abs($lx - $cx) - abs($ly - $cy)) / $dbu}]
              set slack [get_property $load slack_max]
              if {$slack eq "" || $slack eq "INF" || $longer <= 0} continue
              if {$slack < $::top_eco_detour_cost * $longer + $::top_eco_detour_margin} { set action copy }
            }
          }
          lappend actions $action
        }
        lappend taken [list $first $second]
        set offset 0
        for {set inner [expr {$first + 1}]} {$inner < $second} {incr inner} {
          set name [lindex $anchors $inner 0]
          set x [expr {int($bx + $offset)}]
          set offset [expr {$offset + 2 * $dbu}]
          if {[lindex $actions [expr {$inner - $first - 1}]] eq "move"} {
            set inst [top_eco_db_inst $name]
            $inst setLocation $x [expr {int($by)}]
          } else {
            set inst [top_eco_copy $name $x [expr {int($by)}] [lindex $points [expr {[lindex $anchors $inner 3] + 1}]]]
            incr copies
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
          }
          dict set moved $name 1
        }
        foreach entry $buffers_after {
          lassign $entry position name
          if {$position > $first && $position <= $second} { dict set removed $name 1 }
        }
        puts [format "top ECO: detour of %.0f um between %s and %s (%.0f um apart): %s" \
            [expr {$stray / $dbu}] [lindex $anchors $first 0] [lindex $anchors $second 0] [expr {$direct / $dbu}] $actions]
      }
    }
    if {[llength $taken]} { incr paths }
  }
  # Take out the buffers of the detours
  # Each buffer's loads go over to its input net, and the nets so joined
  # count as changed. The resizer's own removal stops here on the global
  # router's merge of the two routes (GRT-0703), which cannot find the
  # moved cells' pins on the old route.
  set names [dict keys $removed]
  set taken_out 0
  foreach name $names {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set in_net [get_nets -of_objects $input]
    set out_net [get_nets -of_objects $output]
    if {[llength [[top_eco_db_net [get_full_name $out_net]] getBTerms]]} continue
    dict set ::top_eco_joined [[top_eco_db_net [get_full_name $in_net]] getName] 1
    dict set touched [[top_eco_db_net [get_full_name $in_net]] getName] 1
    dict unset touched [[top_eco_db_net [get_full_name $out_net]] getName]
    set loads [get_pins -of_objects $out_net -filter "direction == input"]
    disconnect_pin $in_net $input
    disconnect_pin $out_net $output
    foreach load $loads {
      disconnect_pin $out_net $load
      connect_pin $in_net $load
    }
    delete_instance $cell
    delete_net $out_net
    incr taken_out
  }
  # Estimate every net that the step changed
  # The resizer hears nothing of these edits, so it kept their routed
  # parasitics: in the first full trial the joined and stretched nets went
  # unrepaired, up to 1,788 ps of slew and 92.9 fF at sign-off, and the
  # register block's link_rdata paths missed by 235.2 ps.
  dict for {name value} $touched {
    set net [get_nets -quiet $name]
    if {![llength $net]} { set net [get_nets -quiet [string map {\\ {}} $name]] }
    if {[llength $net] != 1} {
      utl::error FLW 968 "top ECO: the detour step changed net $name, which the timer does not find"
    }
    est::estimate_parasitic_net $net
  }
  puts "top ECO: detours on $paths failing paths, [expr {[dict size $moved] - $copies}] cells moved, $copies copied, $taken_out buffers taken out, [dict size $touched] nets estimated again"
}

top_eco_report_clock "routed"
if {$::env(TOP_ECO_CLOCK_SLEW) > 0} {
  top_eco_clock_slew $::env(TOP_ECO_CLOCK_SLEW) $::env(TOP_ECO_CLOCK_REACH)
}
if {$::env(TOP_ECO_CLOCK)} {
  set plan [top_eco_plan_clock $::env(TOP_ECO_CLOCK_WINDOW) 18.0]
  set plan [top_eco_plan_skew $plan 18.0 $::env(TOP_ECO_SKEW_MARGIN)]
  dict for {name entry} $plan {
    lassign $entry input count
    top_eco_delay [top_eco_db_inst $name] $input $count
  }
}

# Route the moved cells' nets globally before the repairs
# The resizer's buffer removal joins the global routes of two nets, and
# stops (GRT-0703) where a pin has moved off its old route.
if {$::env(TOP_ECO_DETOUR) > 0} {
  top_eco_detours $::env(TOP_ECO_DETOUR)
  global_route -end_incremental
  global_route -start_incremental
}
if {$::env(TOP_ECO_WIRE_SLEW) > 0} {
  top_eco_routed_wires $before $::env(TOP_ECO_WIRE_SLEW) $::env(TOP_ECO_WIRE_LENGTH) $::env(TOP_ECO_WIRE_BUFFER)
}
# Port buffers far from their ports
# The placer put the buffers of some scan ports beside the chain's first or
# last register in the spine, 121 um from their ports at the die's edge, and
# the routed wire between port and buffer read up to 353.8 ps of slew at SS
# after the ECO's second round (scan_in[19], scan_in[31], scan_in[35],
# scan_out[9], scan_out[29]; run 2026-12-27-top-eco-rounds). The long-wire
# step leaves port nets alone, and the repairs cannot buffer a net that a
# port drives or loads. Each buffer of a port net whose pin at the port's
# side is over the target moves to the middle of the port net's route and
# takes the long-wire buffer's size, so that the long wire is split in two
# halves, each with a strong driver. The two nets keep their routed
# parasitics until the reroute: the estimator's own command stops the
# session (segmentation fault in computeAverageCutResistance) on a net with
# a port or partition pin, as on the detours of a trial of the second round.
proc top_eco_port_buffers {slew_target cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 972 "top ECO: no cell $cell for the port buffers"
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [top_eco_sta_pin $inst [[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_target} continue
    set box [$bterm getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] ok ix iy
    if {!$ok} {
      utl::error FLW 973 "top ECO: port buffer pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lassign [top_eco_wire_point $net $bx $by $ix $iy] px py
    if {$px eq ""} {
      utl::error FLW 974 "top ECO: port net [$net getName] has no wire to take the middle of"
    }
    lassign [$inst getLocation] x0 y0
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
    }
    $inst setLocation [expr {int($px)}] [expr {int($py)}]
    puts [format "top ECO: port buffer %s of %s (%.1f ps) moved %.1f um to the middle of its port net, now %s" [$inst getName] [$bterm getName] \
        $slew [expr {(abs($px - $x0) + abs($py - $y0)) / $dbu}] $cell]
    incr moved
  }
  puts "top ECO: $moved port buffers moved"
}
if {$::env(TOP_ECO_PORT_SLEW) > 0} {
  top_eco_port_buffers $::env(TOP_ECO_PORT_SLEW) $::env(TOP_ECO_WIRE_BUFFER)
}
# Partition input pins with a slow slew and little slack
# The partition's timing views give each input a setup constraint without
# an index on the pin's transition, so the top's timing does not charge a
# slow slew at a partition pin to the partition's first cells. On the
# fourth layout a BUFx2 at the top drove u_link7/rst_n over 33.5 fF of
# routed wire at 278.8 ps of slew (slow, routed): the top read +59.9 ps at
# the pin, and the flat timing of both levels read -15.6 ps at the
# partition's reset registers, where its input buffer took 141.6 ps (run
# 2026-12-27-top-eco-rounds). The same buffer at BUFx6f read 179.4 ps and
# +108.4 ps at the pin in a probe on the routed parasitics. Each buffer that
# drives a partition input pin over slew ps (slow, routed) with less than
# slack ps of setup slack takes the long-wire buffer's size when it is
# smaller; any other driver is reported and left. A resize keeps the net's
# routed parasitics.
proc top_eco_pin_drivers {slew_target slack_limit cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 975 "top ECO: no cell $cell for the partition pin drivers"
  }
  set target_area [expr {[$master getWidth] * [$master getHeight]}]
  set resized 0
  set left 0
  set seen [dict create]
  foreach partition [get_cells -filter "ref_name == eqm_link" *] {
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew eq "" || $slew <= $slew_target || $slack eq "INF" || $slack >= $slack_limit} continue
      set name [get_full_name $pin]
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        puts [format "top ECO: partition pin %s (%.1f ps, slack %.1f ps) has no cell driver; left" $name $slew $slack]
        incr left
        continue
      }
      set driver [top_eco_db_inst [get_full_name [get_cells -of_objects $drivers]]]
      if {[dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      set from [[$driver getMaster] getName]
      set area [expr {[[$driver getMaster] getWidth] * [[$driver getMaster] getHeight]}]
      if {![string match BUF* $from] || $area >= $target_area} {
        puts [format "top ECO: partition pin %s (%.1f ps, slack %.1f ps) driven by %s (%s); left" $name $slew $slack [$driver getName] $from]
        incr left
        continue
      }
      $driver swapMaster $master
      puts [format "top ECO: partition pin %s (%.1f ps, slack %.1f ps): driver %s from %s to %s" $name $slew $slack [$driver getName] $from $cell]
      incr resized
    }
  }
  puts "top ECO: partition pin drivers, $resized resized, $left left"
}
if {$::env(TOP_ECO_PIN_SLEW) > 0} {
  top_eco_pin_drivers $::env(TOP_ECO_PIN_SLEW) $::env(TOP_ECO_PIN_SLACK) $::env(TOP_ECO_WIRE_BUFFER)
}
top_eco_summary "before the repairs"

# Repair capacitance and slew, then setup and hold
# The nets that the repairs make are timed on straight lines over the
# partitions until they are routed. With no margin, sign-off read setup
# -13.8 ps on 18 endpoints where the repair had left none; with 20 ps of
# setup and 20% of slew, 265 more buffers went in and the reroute made
# setup worse, -105.3 ps on 11 endpoints (run 2026-12-27-top-eco-detours).
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
if {$::env(LINK_ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 {*}$top_eco_setup_options -verbose
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(LINK_ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
top_eco_summary "repaired, placement estimates for changed nets"

# Legalize only new and resized cells
# Unchanged cells are locked around the legalizer, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}
set moves [lsort -real $moves]
if {[llength $moves]} {
  puts [format "top ECO: %d new or resized cells legalized, moved %.1f um at most, %d of them over 5 um" \
      [llength $moves] [lindex $moves end] [llength [lmap move $moves {expr {$move > 5.0 ? 1 : [continue]}}]]]
}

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
  # shapes differ.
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
set report $top_eco_markers
if {![file readable $report]} {
  utl::error FLW 960 "top ECO: no router report $report"
}
set stream [open $report]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {$name ni {VDD VSS}} {
    dict set marked $name 1
  }
}
close $stream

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

# Nets whose M1, V1 or M2 shapes lie over a new, resized or moved cell
# The incremental route keeps every net that still has its wires as it is,
# and in the first trial of this ECO on the second routed top the nets
# over the new cells' pins held the routed nets off them: 9,764 markers
# after 70% of its sweep. Those nets come off too.
proc top_eco_nets_over {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set grow [expr {$dbu / 5}]
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $rect
      }
    }
  }
  set found [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    # Clock nets keep their wires, which the global route's clock passes
    # laid and fixed under the clock-layer rule
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getRoutingLevel] > 1} continue
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach rect [dict get $bins "$bx,$by"] {
              lassign $rect x0 y0 x1 y1
              if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { dict set found [$net getName] $net }
  }
  return $found
}
set over [top_eco_nets_over $changed]
set over_count 0
dict for {name net} $over {
  if {![dict exists $nets $name]} {
    dict set nets $name $net
    incr over_count
  }
}
puts "top ECO: $over_count more nets with M1, V1 or M2 shapes over those cells"

# Leaf nets routed again stay on M1 to M4
# Every clock net that keeps its wires keeps them as the clock pre-route
# laid them under the clock-layer rule, but the nets that the ECO routes
# again took no layer bound: the leaf nets went up to M5 and M6 on
# 1,671 shapes of 159 nets in the third layout's ECO (run
# 2026-12-26-top-eco-spacing-rule), along guides that the global router
# gives every clock net on M5 and M6. Each leaf net to route again gets a
# blockage on M5 to M7 over its pins' box, grown by TOP_ECO_LEAF_MARGIN um,
# and is routed globally in the signal range, so that its guides go round
# the blockage. Signal nets with M5 to M7 shapes in such a box are routed
# again too, and the blockage leaves a hole round each shape of a clock
# net that keeps its wires there, since the router reports a marker
# between a blockage and a fixed wire (1,735 in a trial of the leaf pass
# of the clock pre-route). The blockages come off after the reroute.
proc top_eco_is_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Shapes of a net's wire on routing levels 5 to 7, as {level x0 y0 x1 y1}
proc top_eco_upper_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set levels [list [[$shape getTechLayer] getRoutingLevel]]
      }
      foreach level $levels {
        if {$level >= 5 && $level <= 7} {
          lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  $iterator -delete
  $path -delete
  $piece -delete
  return $shapes
}

proc top_eco_subtract {pieces cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $piece
      continue
    }
    if {$cx0 > $x0} { lappend result [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend result [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend result [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend result [list $mx0 $cy1 $mx1 $y1] }
  }
  return $result
}

set leaf_obstructions {}
set leaf_rerouted {}
if {$::env(TOP_ECO_LEAF_MARGIN) >= 0} {
  set tech [ord::get_db_tech]
  set grow [expr {int($::env(TOP_ECO_LEAF_MARGIN) * $dbu)}]
  set boxes {}
  dict for {name net} $nets {
    if {![top_eco_is_leaf $net]} continue
    lappend leaf_rerouted $net
    set x0 ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 ne ""} {
      lappend boxes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  # Index the boxes by 10 um bins
  set bin [expr {10 * int($dbu)}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  # Signal nets with upper shapes in a box come off; the upper shapes of
  # clock nets that keep their wires make holes
  set leaf_signals 0
  set holes {5 {} 6 {} 7 {}}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach shape [top_eco_upper_shapes $net] {
      lassign $shape level sx0 sy0 sx1 sy1
      set hit 0
      for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
          if {![dict exists $bins "$bx,$by"]} continue
          foreach box [dict get $bins "$bx,$by"] {
            lassign $box x0 y0 x1 y1
            if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {!$hit} continue
      if {$clock} {
        set layer [$tech findRoutingLayer $level]
        set keep [expr {[$layer getSpacing] + [$layer getWidth]}]
        dict lappend holes $level [list [expr {$sx0 - $keep}] [expr {$sy0 - $keep}] [expr {$sx1 + $keep}] [expr {$sy1 + $keep}]]
      } else {
        dict set nets [$net getName] $net
        incr leaf_signals
        break
      }
    }
  }
  foreach level {5 6 7} {
    set layer [$tech findRoutingLayer $level]
    foreach box $boxes {
      set pieces [list $box]
      foreach hole [dict get $holes $level] {
        set pieces [top_eco_subtract $pieces $hole]
      }
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          lappend leaf_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  # The global route takes these nets in the signal range
  foreach net $leaf_rerouted {
    $net setSigType SIGNAL
  }
  puts "top ECO: [llength $leaf_rerouted] leaf nets to route again under [llength $leaf_obstructions] blockages on M5-M7, $leaf_signals more signal nets with M5-M7 shapes in their boxes, [llength [concat {*}[dict values $holes]]] holes for fixed clock wires"
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "top ECO: [llength $changed] cells added, resized or moved, [llength [lsort -unique $left_nets]] nets of removed cells, [dict size $marked] nets left with violations, [dict size $nets] nets to route again"
# Rewrite a net's wire with every path of the given type (as the clock
# pre-route's top_set_wire_type, but without the paths' spacing rule, which
# the ECO takes off the clock nets). The decoder gives no access to a
# patch's extent, so the patches are read from the wire's raw data.
proc top_eco_set_wire_type {net type} {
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
      11 {}
      default {utl::error FLW 973 "[$net getName] holds wire opcode $opcode, which the ECO cannot copy"}
    }
  }
  if {$same} {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch [lindex $item 0] {
      path {$encoder newPath {*}[linsert [lrange $item 1 end] 1 $type]}
      point {$encoder addPoint {*}[lrange $item 1 end]}
      via {$encoder addTechVia [lindex $item 1]}
      block_via {$encoder addVia [lindex $item 1]}
      rect {$encoder addRect {*}[lrange $item 1 end]}
    }
  }
  $encoder end
  return 1
}

# The clock wires of the pre-route come free for the reroute
# The pre-route writes them FIXED, and the router neither checks a fixed
# wire nor moves it: on the fourth layout three shorts and three
# corner-spacing breaks after the ECO were clock wires against cells that
# the ECO changed or signal nets that it routed again (run
# 2026-12-27-top-fourth-layout). As routed wires they are checked, and
# moved only at a marker.
set freed_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    incr freed_clock [top_eco_set_wire_type $net ROUTED]
  }
}
puts "top ECO: wires of $freed_clock clock nets set from FIXED to ROUTED"
global_route -end_incremental
foreach net $leaf_rerouted {
  $net setSigType CLOCK
}
# The database as the router takes it, for probes of the reroute
orfs_write_db $::env(RESULTS_DIR)/[expr {$top_eco_round == 1 ? "5_4" : "5_6"}]_eco_placed.odb

# Route in single steps
# The first step routes, in tiles of 28 gcells, only the nets without wires
# (the router's incremental mode); each repair step then rips up and routes
# again the nets at the markers, in tiles of 14 gcells with shifting
# offsets and a rising marker cost, and passes over tiles without one.
# A repair step can stop (DRT-1231) when a net's wire meets a pin inside a
# tile that holds none of the pin's access points. In the first trial on
# the third routed top this hit the scan-enable pin of a flop, on a net that
# the repair had made, 13 minutes into the first repair step; the net had no
# wire in the database, so freeing it and routing again from the first
# step would only repeat the stop. The next repair step, on tiles shifted
# by another offset, goes on from where the router stands instead, up to
# four such stops. The steps start at an offset of -10 gcells: on the
# fourth layout the steps at offsets 0 and -5 stopped so in every ECO, at
# the same two flop pins (u_release.pending[0][462] SI and
# g_link[4].u_drain_west.out_data[25] D), after 17 and 2 minutes of work
# that the stop threw away, and the step at -10 went through (run
# 2026-12-27-top-eco-detours).
proc top_eco_route {report steps} {
  detailed_route -single_step_dr -output_drc $report -verbose 1
  drt::step_dr 28 0 3 8 0 64 0.95 3 1
  set cost 32
  set offsets {-10 0 -5 -2 -7 -12}
  set stops 0
  for {set index 0} {$index < $steps} {incr index} {
    set markers [drt::detailed_route_num_drvs]
    puts "top ECO: $markers markers before repair step $index"
    if {$markers == 0} break
    set offset [lindex $offsets [expr {$index % [llength $offsets]}]]
    if {[catch {drt::step_dr 14 $offset 8 8 $cost 8 0.95 0 [expr {$index < 3}]} message]} {
      if {[incr stops] > 4 || ![string match "*1231*" $message]} {
        error $message
      }
      puts "top ECO: repair step $index stopped on DRT-1231 ($message), the next step goes on"
    }
    set cost [expr {min(2 * $cost, 512)}]
  }
  set markers [drt::detailed_route_num_drvs]
  drt::step_end
  return $markers
}

# The sweep can stop the same way on a pin of a net that keeps its routed
# wires; the wires of that net come off, and the router runs again.
set report $top_eco_report
set markers -1
for {set attempt 0} {$attempt < 6} {incr attempt} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {top_eco_route $report $::env(LINK_ECO_ROUTE_PASSES)} result]
  set routed_log [utl::teeStringEnd]
  if {!$failed} {
    set markers $result
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $routed_log -> pin_name]} {
    utl::error FLW 961 "top ECO routing stopped: $result"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "top ECO routing stopped on $pin_name, which is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "top ECO: $pin_name has no access point, routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$markers < 0} {
  utl::error FLW 963 "top ECO routing stopped on pins without access points six times"
}
puts "top ECO: routed with $markers markers left (see $report)"
foreach obstruction $leaf_obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $leaf_rerouted]} {
  set upper 0
  foreach net $leaf_rerouted {
    incr upper [llength [top_eco_upper_shapes $net]]
  }
  puts "top ECO: $upper M5-M7 shapes on the [llength $leaf_rerouted] leaf nets routed again"
}

# Every net that had wires, and every new net with two or more pins, has
# wires again
# The router counts markers, not nets left without a route: the first
# ECO that routed clean on the third layout had left 1,603 clock nets
# without wires, which sign-off then found open.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[dict exists $wired [$net getName]] || ($pins > 1 && ![dict exists $before_nets [$net getName]])} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 964 "top ECO: [llength $unrouted] nets without wires after the reroute: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
