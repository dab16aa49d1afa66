# Clock guide check

# Count the guides of some nets on the given routing levels that hold none
# of the net's pins
proc link_guides_off_pins {nets low high} {
  set count 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        continue
      }
      set box [$guide getBox]
      set on_pin 0
      foreach pin $pins {
        if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        incr count
      }
    }
  }
  return $count
}

# Fail on trunk guides below M5 and leaf guides above M4 away from a pin
if {[llength $::link_trunk_nets] == 0 || [llength $::link_leaf_nets] == 0} {
  utl::error FLW 943 "no trunk or no leaf nets to check"
}
set unguided 0
foreach net [concat $::link_trunk_nets $::link_leaf_nets] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
set low [link_guides_off_pins $::link_trunk_nets 1 4]
set high [link_guides_off_pins $::link_leaf_nets 5 99]
puts "Clock guides: $low trunk guides below M5 and $high leaf guides above M4 away from a pin, $unguided clock nets without guides"
if {$low || $high} {
  utl::error FLW 941 "$low trunk guides below M5 and $high leaf guides above M4 lie away from the nets' pins"
}
