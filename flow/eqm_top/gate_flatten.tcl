# Top clock gates at the leaves of the tree

# The tree builder hangs each clock gate's registers (16 at most, after the
# split of gate_split.tcl) on a tree of three buffers of their own, and
# balances the gate's clock pin against the other registers with that tree's
# delay. The gate is then clocked about 167 ps before the registers that
# launch its enable, and register to clock gate paths were the worst class
# after the tree (-197.5 ps, run 2026-12-25-release-pipeline). Here each
# gate drives its registers directly, sized for their load, and delay
# buffers ahead of its clock pin give the registers back the arrival that
# the builder gave them. The enable check then loses only the gate's own
# delay.

set ::top_gate_delay_buffer BUFx4f_ASAP7_75t_L
# Registers farther apart than this (half perimeter, um) keep their tree
set ::top_gate_flat_span 60.0

# Buffers and register clock pins under a gate's output
proc top_gate_subtree {gate} {
    set buffers {}
    set leaves {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $buffers $leaves]
}

# Port whose clock reaches a gate, traced up through buffers
proc top_gate_clock_port {gate} {
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc top_gate_mean_arrival {leaves} {
    set values {}
    foreach iterm $leaves {
        lappend values [top_late [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    return [top_mean $values]
}

proc top_gate_span {leaves} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach iterm $leaves {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Delay buffers ahead of a gate's clock pin, placed beside the gate
proc top_gate_delay {gate count} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [[$gate findITerm CLK] getNet]
        set bx [expr {max([$core xMin] / $dbu + 1.0, min([$core xMax] / $dbu - 2.0, $x / $dbu - 1.0 - $index))}]
        insert_buffer -net [$net getName] -buffer_cell $::top_gate_delay_buffer \
            -load_pins [list [get_pins [$gate getName]/CLK]] \
            -location [list $bx [expr {$y / $dbu}]] \
            -buffer_name clk_gate_delay -net_name clk_gate_delay
    }
}

proc top_flatten_gates {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set step 18.0

    # Arrivals that the builder gave each gate's registers
    set gates {}
    set kept 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[top_gate_clock_port $inst] ne "clk_core"} continue
        lassign [top_gate_subtree $inst] buffers leaves
        if {![llength $leaves]} continue
        if {![llength $buffers]} continue
        if {[top_gate_span $leaves] > $::top_gate_flat_span} {
            incr kept
            continue
        }
        lappend gates [list $inst $buffers $leaves [top_gate_mean_arrival $leaves]]
    }

    # Each gate drives its registers directly
    set removed 0
    foreach entry $gates {
        lassign $entry gate buffers leaves before
        set gated [[$gate findITerm GCLK] getNet]
        foreach iterm $leaves {
            $iterm disconnect
            $iterm connect $gated
        }
        # A buffer's output net empties only once the buffers that it fed
        # are gone too, so the nets are taken after all of them (the first
        # version took each net with its buffer, and 518 empty clock nets
        # stayed in the netlist of run 2026-12-26-top-pins-cfg).
        set outs {}
        foreach buffer $buffers {
            lappend outs [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            incr removed
        }
        foreach out $outs {
            if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
        }
        set name [expr {[llength $leaves] > 8 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "gate_flatten: no master $name" }
        $gate swapMaster $master
    }
    estimate_parasitics -placement

    # Delay ahead of each gate until its registers arrive as before
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach entry $gates {
            lassign $entry gate buffers leaves before
            set count [expr {int(round(($before - [top_gate_mean_arrival $leaves]) / $step))}]
            if {$count < 1} continue
            top_gate_delay $gate $count
            incr added $count
            set changed 1
        }
        if {!$changed} break
        foreach net [$block getNets] {
            if {[string match clk_gate_delay* [$net getName]]} { $net setSigType CLOCK }
        }
        global_connect
        estimate_parasitics -placement
    }

    # Report the change in arrival of the registers and at the gates
    set shifts {}
    set gaps {}
    foreach entry $gates {
        lassign $entry gate buffers leaves before
        set after [top_gate_mean_arrival $leaves]
        lappend shifts [expr {$after - $before}]
        lappend gaps [expr {$after - [top_late [get_pins [$gate getName]/CLK]]}]
    }
    set shifts [lsort -real $shifts]
    set gaps [lsort -real $gaps]
    puts [format "gate_flatten: %d gates drive their registers directly (%d tree buffers removed, %d delay buffers added); %d kept their tree (registers over %.0f um apart)" \
        [llength $gates] $removed $added $kept $::top_gate_flat_span]
    if {[llength $gates]} {
        puts [format "gate_flatten: register arrival moved %.1f to %.1f ps; gate to register %.1f to %.1f ps (late, slow)" \
            [lindex $shifts 0] [lindex $shifts end] [lindex $gaps 0] [lindex $gaps end]]
    }
}
