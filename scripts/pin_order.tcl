# Pin order of a block

# Read the database
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find each pin's side, layer and position
set rows {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        error "pin_order: [$bterm getName] has no pin shape"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set side ""
            set best ""
            foreach {name gap} $gaps {
                if {$best eq "" || $gap < $best} {
                    set side $name
                    set best $gap
                }
            }
            set position [expr {$side in {north south} ? $x / $dbu : $y / $dbu}]
            lappend rows [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
}
if {![llength $rows]} { error "pin_order: no pins in $::env(PIN_DB)" }

# Write them side by side, each side in order of position
set stream [open $::env(PIN_CSV) w]
puts $stream "# Pin order of [$block getName], written by scripts/pin_order.tcl from its database"
puts $stream "side,order,pin,direction,layer,x_um,y_um"
set counts {}
foreach side {north east south west} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side position name direction layer x y
        puts $stream [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $order $name $direction $layer $x $y]
        incr order
    }
    lappend counts "$side $order"
}
close $stream
puts "pin_order: [llength $rows] pins of [$block getName] ([join $counts {, }]) in $::env(PIN_CSV)"
