# Add a trunk guide on M4 and a leaf guide on M5, both away from the pins

set tech [[ord::get_db] getTech]
foreach {nets layer_name} [list $::link_trunk_nets M4 $::link_leaf_nets M5] {
  set net [lindex $nets 0]
  set box [[lindex [$net getGuides] 0] getBox]
  set layer [$tech findLayer $layer_name]
  set shift [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {[$box xMin] > 80000 ? [$box xMin] - $shift : [$box xMin] + $shift}]
  set rect [odb::Rect]
  $rect init $x [$box yMin] [expr {$x + [$box dx]}] [$box yMax]
  odb::dbGuide_create $net $layer $layer $rect 0
  puts "added a guide on $layer_name to [$net getName] at [expr {$x / 1000.0}] um"
}
