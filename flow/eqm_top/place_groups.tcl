# Placement groups by data flow

source $::env(RESULTS_DIR)/floorplan_sizes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0

# Register groups by the names of their flops. Synthesis names a flop after
# the wire it drives, so a slice's output register carries the name of the
# port or bus it feeds. Pattern lists are glob patterns, %i is the link, and
# a bracket is written \\[ because the list itself takes one backslash.
set edge_patterns {deq%i_* g_link\\[%i\\].u_deq_edge.* crd%i_ready g_link\\[%i\\].u_crd_edge.* gnt%i_* g_link\\[%i\\].u_gnt_edge.*}
set near_patterns {g_link\\[%i\\].cfg_near* cfg_done_near\\[%i\\]* g_link\\[%i\\].u_crossbar.u_output.* g_link\\[%i\\].u_crossbar.slice_ready*
    g_link\\[%i\\].u_enq_under.* g_link\\[%i\\].reset_copy_n* g_link\\[%i\\].g_mid.u_enq_mid.rst_n* init_near\\[%i\\]*}
set west_patterns {rel_ready* u_register.* u_ahb.* ahb_h* request_* result_* acknowledge_toggle* hold_echo*
    core_up* core_ready* core_enable* table_* cfg_valid* u_core_reset_sync.* core_reset_sync_n*
    top_reset_n* enq?_ready* g_link\\[?\\].u_enq_west.* g_link\\[?\\].spine_data* g_link\\[?\\].spine_valid*
    g_link\\[?\\].g_mid.u_enq_mid.in_*}
# Synthesis names the register block's own_module after the grant word bits
# that it feeds (drain_word[24] to [27]). It also feeds all eight extractors,
# so it is left out of every group and placed by its loads. The release
# input's output register (release_valid, release_data), the module table
# and the register block's discard and overflow counts go with the counts,
# since each feeds or ends a deep path through them. Held in the west
# column, 200 um from the counts, the event's path through the adder to the
# overflow count's clock gate missed by 484 ps at placement, while the pin
# has 628 ps of the cycle to reach the input register.
# The partitions' configuration words (cfg_addr, cfg_wdata, cfg_write) go to
# all eight partitions, so their registers sit with the counts in the middle
# of the spine. From the west column, the wire to u_link3 alone took 494 ps
# after the tree (run 2026-12-25-top-clock-gates).
set release_patterns {release_* u_release.* g_link\\[?\\].u_drain_west.*
    u_register.release_discard_count* u_register.release_overflow_count* table_*
    cfg_addr* cfg_wdata* cfg_write*}

# Bits of a packed bus per link: the extractor words and the answers
proc bus_slice {name link width} {
    if {![regexp {\[(\d+)\]} $name -> bit]} { return 0 }
    return [expr {$bit / $width == $link}]
}

# Flops of each group, found by name
proc flops_matching {patterns link {except {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        # The database keeps the netlist's escapes, as in g_link\[0\].
        set name [string map [list "\\" ""] [$inst getName]]
        set excluded 0
        foreach pattern $except {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        if {$excluded} continue
        foreach pattern $patterns {
            if {[string match [string map [list %i $link] $pattern] $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Take in the logic that drives only flops of the group, two levels back, so
# that a register moves with its input logic. Logic fed by a flop that
# matches avoid stays free.
proc fed_by {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match $pattern [[$driver getInst] getName]]} { return 1 }
    }
    return 0
}

proc with_fan_in {members {avoid ""}} {
    set inside [dict create]
    foreach inst $members { dict set inside [$inst getName] 1 }
    set frontier $members
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $inside [$source getName]] || [$master isBlock] || [$source isFixed]} continue
                if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
                if {$avoid ne "" && [fed_by $source $avoid]} continue
                set private 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} { set private 0; break }
                }
                if {$private} {
                    dict set inside [$source getName] 1
                    lappend members $source
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return $members
}

# Record a group and its box. Global placement in this release diverges
# with regions (GPL-0304), so the groups are moved into their boxes after
# global placement (place_seeds.tcl) instead.
set ::top_place_groups [dict create]
proc group_region {name box members} {
    if {![llength $members]} { utl::error FLW 971 "place_groups: no cell matches the patterns of $name" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict set ::top_place_groups $name [list $box [lmap inst $members {$inst getName}]]
    puts [format "place_groups: %-8s %5d cells, %7.1f um2 in %.1f x %.1f um at (%.1f, %.1f)" \
        $name [llength $members] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Port slices of each link in the edge strip beside its partition
foreach link {0 1 2 3 4 5 6 7} {
    set x0 [dict get $column_x $link]
    set x1 [expr {$x0 + $part_w}]
    if {$link < 4} {
        set box [list $x0 [expr {$north_y + $part_h + $halo}] $x1 [expr {$die_h - $core_inset}]]
    } else {
        set box [list $x0 $core_inset $x1 [expr {$south_y - $halo}]]
    }
    set members [flops_matching $edge_patterns $link]
    foreach inst [flops_matching {extract_word*} $link] {
        if {[bus_slice [$inst getName] $link 32]} { lappend members $inst }
    }
    group_region edge$link $box [with_fan_in $members]
}

# Registers of each partition port, in the spine band beside its pins
set near_depth 10.0
foreach link {0 1 2 3 4 5 6 7} {
    set x0 [dict get $column_x $link]
    set x1 [expr {$x0 + $part_w}]
    if {$link < 4} {
        set box [list $x0 [expr {$north_y - $halo - $near_depth}] $x1 [expr {$north_y - $halo}]]
    } else {
        set box [list $x0 [expr {$south_y + $part_h + $halo}] $x1 [expr {$south_y + $part_h + $halo + $near_depth}]]
    }
    set members [flops_matching $near_patterns $link]
    foreach inst [flops_matching {cfg_rdata_near*} $link] {
        if {[bus_slice [$inst getName] $link 32]} { lappend members $inst }
    }
    group_region near$link $box [with_fan_in $members]
}

# Enqueue inputs, the release input and the register block in the west
# column, clear of its channel to the partitions. The mux of the eight
# config answers stays free, so that it can merge them along the spine.
set box [list $core_inset $core_inset [expr {$west_column - $channel}] [expr {$die_h - $core_inset}]]
group_region west $box [with_fan_in [flops_matching $west_patterns 0 $release_patterns] {cfg_*_near*}]

# Release counts and grant drains in the middle of the spine
# The release input is one 15-bit event from the west column, and the
# outputs are eight grant words bound for the link edges, so the counts sit
# halfway along the spine. At its west end (run 2026-12-25-top-route) the box
# lay under every enqueue bus leaving the west column, and the router left
# 8,779 of its 8,873 markers there. The box is 200 um long, about a fifth
# full of cells, so that their pins keep M2 and M3 for access.
set release_length 200.0
set centre_x [expr {$die_w / 2.0}]
set box [list [expr {$centre_x - $release_length / 2.0}] [expr {$south_y + $part_h + 2.0 * $halo + $near_depth}] \
    [expr {$centre_x + $release_length / 2.0}] [expr {$north_y - 2.0 * $halo - $near_depth}]]
group_region release $box [with_fan_in [flops_matching $release_patterns 0]]
