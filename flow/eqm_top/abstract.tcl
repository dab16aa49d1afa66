# eqm_top abstract

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Add supply pins on the M9 straps
# The top grid has no supply pins in the database. Without them the abstract
# gives every strap and via of the grid, M1 to M9, as pin shapes.
set m9 [$tech findLayer M9]
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} continue
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {!$straps} { error "abstract: [$net getName] has no M9 strap" }
    $pin setPlacementStatus FIRM
    puts "abstract: [$net getName] pin on $straps M9 straps"
}

# Find the reserved M7 tracks
# Grow each reserved track's obstruction by the M7 spacing, which the router
# kept clear around it, to give the opening that a chip wire may use.
set m7 [$tech findLayer M7]
set spacing [$m7 getSpacing]
set openings {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend openings [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
set openings [lsort -integer -index 0 $openings]
if {![llength $openings]} { error "abstract: the database has no reserved M7 track" }
puts "abstract: [llength $openings] reserved M7 tracks, openings [format %.3f [expr {double([lindex $openings 0 1] - [lindex $openings 0 0]) / $dbu}]] um wide"

# Write the abstract with every used layer blocked
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full
puts "abstract: outline, [llength [$block getBTerms]] pins and blocked layers written"

# Open the reserved M7 tracks in the M7 blockage
# write_abstract_lef blocks the whole of every used layer, so the M7 blockage
# is written again as strips between the openings.
set stream [open $lef.full]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set head [string range $text 0 $start-1]
set blockages [string range $text $start end]
if {$start < 0 || ![regexp {(\n *LAYER M7 ;\n)( *)RECT +(\S+) +(\S+) +(\S+) +(\S+) +;\n} $blockages whole layer indent x0 y0 x1 y1]} {
    error "abstract: no M7 blockage in $lef.full"
}
set left [expr {round($x0 * $dbu)}]
set right [expr {round($x1 * $dbu)}]
set strips {}
foreach opening $openings {
    lassign $opening low high
    if {$low > $left} {
        lappend strips [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {double($left) / $dbu}] $y0 [expr {double($low) / $dbu}] $y1]
    }
    set left [expr {max($left, $high)}]
}
if {$right > $left} {
    lappend strips [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {double($left) / $dbu}] $y0 [expr {double($right) / $dbu}] $y1]
}
set blockages [string map [list $whole "$layer[join $strips \n]\n"] $blockages]
set stream [open $lef w]
puts -nonewline $stream $head$blockages
close $stream
file delete $lef.full
puts "abstract: M7 blocked in [llength $strips] strips between the reserved tracks"
puts "abstract: [file tail $::env(VIEW_DB)] written to $lef"
