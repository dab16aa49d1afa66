# eqm_top pin placement

source $::env(RESULTS_DIR)/floorplan_sizes.tcl
set block [ord::get_db_block]

# list the bits of a port group in order
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend bits {*}[lsort -dictionary $found]
    }
    return $bits
}

# Put a row of pins on an edge, centred on a point, on every step-th track.
proc edge_row {bits edge centre step} {
    global die_w die_h
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set pitch [expr {$layer eq "M5" ? 0.048 : 0.048}]
    set offset 0.012
    set spacing [expr {$step * $pitch}]
    set first [expr {$centre - ([llength $bits] - 1) * $spacing / 2.0}]
    set first [expr {round(($first - $offset) / $pitch) * $pitch + $offset}]
    set index 0
    foreach bit $bits {
        set along [expr {$first + $index * $spacing}]
        switch $edge {
            north { set location [list $along $die_h]; set size {0.024 0.4} }
            south { set location [list $along 0]; set size {0.024 0.4} }
            west  { set location [list 0 $along]; set size {0.4 0.024} }
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    return [list $first [expr {$first + ($index - 1) * $spacing}]]
}

# link ports above and below their partitions
# Each partition's four scan chains end on the block's ports beside its link
# ports. From the west edge, the chains of the east partitions crossed 600 um
# of spine and missed the func mode's 450 ps budget by up to 123 ps after the
# tree (run 2026-12-25-top-clock-gates).
foreach link {0 1 2 3 4 5 6 7} {
    set edge [expr {$link < 4 ? "north" : "south"}]
    set centre [expr {[dict get $column_x $link] + $part_w / 2.0}]
    set bits [port_bits [list "crd${link}_*" "deq${link}_*" "gnt${link}_*"]]
    foreach chain [list [expr {4 + 4 * $link}] [expr {5 + 4 * $link}] [expr {6 + 4 * $link}] [expr {7 + 4 * $link}]] {
        lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    lassign [edge_row $bits $edge $centre 8] low high
    puts "pins: link $link, [llength $bits] pins on the $edge edge from [format %.2f $low] to [format %.2f $high] um"
}

# core clock at the middle of the channel between links 1 and 2
set clock_x [expr {([dict get $column_x 1] + $part_w + [dict get $column_x 2]) / 2.0}]
edge_row clk_core north $clock_x 1
puts "pins: clk_core on the north edge at [format %.2f $clock_x] um"

# enqueue buses on the west edge across the spine, links 0 to 3 above links 4 to 7
set spine_mid [expr {$south_y + $part_h + $spine / 2.0}]
set bits [port_bits {enq0_* enq1_* enq2_* enq3_*}]
set bits [lreverse $bits]
lappend bits {*}[port_bits {enq4_* enq5_* enq6_* enq7_*}]
set bits [lreverse $bits]
lassign [edge_row $bits west $spine_mid 2] low high
puts "pins: [llength $bits] enqueue pins on the west edge from [format %.2f $low] to [format %.2f $high] um"

# release and core reset just above the enqueue field, AHB and its clock and reset above them
set bits [port_bits {rst_core_n rel_*}]
lassign [edge_row $bits west [expr {$high + 3.0 + [llength $bits] * 0.096 / 2.0}] 2] low2 top_rel
set bits [port_bits {hclk hresetn ahb_*}]
lassign [edge_row $bits west [expr {$top_rel + 6.0 + [llength $bits] * 0.096 / 2.0}] 2] low3 high3
puts "pins: release and rst_core_n to [format %.2f $top_rel] um, AHB, hclk and hresetn from [format %.2f $low3] to [format %.2f $high3] um"

# scan enable and the top's own chains below the enqueue field
set bits [port_bits {scan_en {scan_in\[[0-3]\]} {scan_out\[[0-3]\]}}]
lassign [edge_row $bits west [expr {$low - 6.0 - [llength $bits] * 0.096 / 2.0}] 2] low4 high4
puts "pins: scan from [format %.2f $low4] to [format %.2f $high4] um"
