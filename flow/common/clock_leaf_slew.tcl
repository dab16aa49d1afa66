# Clock leaf slew

set block [ord::get_db_block]

# Estimate the leaf nets on their own layers
# The timer gives the clock wire values only to nets that reach no register,
# so every leaf net is estimated with the signal values. They are set to M2
# across and M3 up and down, where the leaves are routed, for this check
# alone.
set leaf_slew_limit 55.0
set_wire_rc -signal -layers {M2 M3}
estimate_parasitics -placement

# Outlines of the macros, which block M1 to M4
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Length that a wire along x or y adds to go round the macros in its way
proc link_macro_detour {boxes skip x0 y0 x1 y1} {
  lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] left right bottom top
  set detour 0
  foreach box $boxes {
    lassign $box inst box_left box_bottom box_right box_top
    if {$inst eq $skip || $left >= $box_right || $right <= $box_left || $bottom >= $box_top || $top <= $box_bottom} {
      continue
    }
    if {$bottom == $top} {
      incr detour [expr {2 * min($box_top - $top, $bottom - $box_bottom)}]
    } else {
      incr detour [expr {2 * min($box_right - $right, $left - $box_left)}]
    }
  }
  return $detour
}

# Find the leaf nets and their register and RAM clock pins
proc link_leaf_sinks {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![$master isBlock] && ([[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]])} {
        continue
      }
      lappend sinks $iterm
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Find the leaf nets with the worst slew at their clock pins
proc link_slow_leaves {block limit} {
  set slow {}
  set leaves [link_leaf_sinks $block]
  set worst 0.0
  foreach leaf $leaves {
    lassign $leaf net sinks
    set net_worst 0.0
    foreach iterm $sinks {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 981 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set net_worst [expr {max($net_worst, [get_property $pin slew_max])}]
    }
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst > $limit} {
      lappend slow $net
    }
  }
  return [list [llength $leaves] $slow $worst]
}

# Box of a clock pin: the pin itself on a macro, the cell on a register
proc link_sink_box {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [$iterm getBBox]
  }
  return [[$iterm getInst] getBBox]
}

# Drive some pins of a leaf from a sibling of its buffer, placed among them
set ::link_leaf_splits 0
proc link_split_leaf {block net moved} {
  set buffer [[$net getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  set name $::link_leaf_splits
  while {[$block findInst clkbuf_leaf_$name] ne "NULL" || [$block findNet clknet_leaf_$name] ne "NULL"} {
    incr name
  }
  set sibling [odb::dbInst_create $block [$buffer getMaster] clkbuf_leaf_$name]
  set sibling_net [odb::dbNet_create $block clknet_leaf_$name]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect $parent
  [$sibling findITerm Y] connect $sibling_net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    set box [link_sink_box $iterm]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $sibling_net
  }
  $sibling setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $sibling setPlacementStatus PLACED
  set ::link_leaf_splits [expr {$name + 1}]
  return $sibling_net
}

# Give the pins behind a macro a leaf buffer of their own
# A leaf routed on M2 to M4 must go round a macro that lies between its
# buffer and a pin, while the estimate runs straight across it. One leaf
# buffer in the channel between the credit RAMs clocked flops on the far
# side of one of them through a detour twice the estimated length, and
# their routed slew was 95 ps at SS against an estimate of 49 ps. A pin is
# behind a macro when both L-shaped wires from the buffer need more than
# 10 um to go round. A leaf whose pins are all behind a macro gets its
# buffer moved among them instead, since its parent is a trunk net.
set detour_limit [expr {10 * [$block getDbUnitsPerMicron]}]
set shadowed 0
foreach leaf [link_leaf_sinks $block] {
  lassign $leaf net sinks
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set behind {}
  foreach iterm $sinks {
    set sink [$iterm getInst]
    set box [link_sink_box $iterm]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set across_first [expr {[link_macro_detour $macro_boxes $sink $x0 $y0 $x1 $y0] + [link_macro_detour $macro_boxes $sink $x1 $y0 $x1 $y1]}]
    set along_first [expr {[link_macro_detour $macro_boxes $sink $x0 $y0 $x0 $y1] + [link_macro_detour $macro_boxes $sink $x0 $y1 $x1 $y1]}]
    if {min($across_first, $along_first) > $detour_limit} {
      lappend behind $iterm
    }
  }
  if {[llength $behind] == 0} {
    continue
  }
  incr shadowed
  if {[llength $behind] == [llength $sinks]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      set box [link_sink_box $iterm]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    puts "Clock leaf slew: every pin of [$net getName] lies behind a macro, and [$buffer getName] moves among them"
    continue
  }
  set sibling_net [link_split_leaf $block $net $behind]
  puts "Clock leaf slew: [llength $behind] of [llength $sinks] pins of [$net getName] lie behind a macro and move to [$sibling_net getName]"
}
if {$shadowed} {
  source $::env(LINK_COMMON)/connect_supplies.tcl
  detailed_placement
  estimate_parasitics -placement
}

# Split the slow leaves, then resize the ones that stay slow
# A leaf over the limit gets a sibling buffer that takes the farther half of
# its pins. A leaf with one pin, or one that is still over once split, gets
# the next larger buffer, and so does the leaf of one RAM's clock pins: a
# second buffer beside the first, in the channel between the credit RAMs,
# raised the static drop there from 0.51% to 1.02%.
set resized 0
set halved {}
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 4} {incr round} {
  lassign [link_slow_leaves $block $leaf_slew_limit] leaves slow worst
  puts [format "Clock leaf slew: %d of %d leaf nets over %.0f ps at slow (M2 and M3 estimate), worst %.1f ps" \
    [llength $slow] $leaves $leaf_slew_limit $worst]
  if {[llength $slow] && $round == 4} {
    puts "Clock leaf slew: still over: [join [lmap net $slow {$net getName}] {, }]"
  }
  if {[llength $slow] == 0 || $round == 4} {
    break
  }

  foreach net $slow {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "Clock leaf slew: [$net getName] is not driven by a buffer and is left as built"
      continue
    }
    set buffer [$driver getInst]

    # Halve the pins across the longer side of their spread
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [link_sink_box $iterm]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set owners [lsort -unique [lmap sink $sinks {[[lindex $sink 0] getInst] getName}]]
    if {[llength $sinks] < 2 || [llength $owners] == 1 || [lsearch -exact $halved [$net getName]] >= 0} {
      set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        puts "Clock leaf slew: [$net getName] keeps [[$buffer getMaster] getName]"
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set moved [lmap sink [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $sink 0}]
    set sibling_net [link_split_leaf $block $net $moved]
    lappend halved [$net getName] [$sibling_net getName]
  }
  source $::env(LINK_COMMON)/connect_supplies.tcl
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock leaf slew: $::link_leaf_splits leaf buffers added, $resized resized"

# Restore the platform's wire values and the tree builder's clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
