# Top clock tree setup

source $::env(LINK_COMMON)/padding.tcl

# Estimate clock wires on M5, where the trunk will be routed
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off clk_core while the tree is built.
# With a partition on the tree, the builder puts every cell with insertion
# delay on one macro tree with the top's clock gates, and delays the register
# tree to the partition's internal latency (run 2026-12-25-top-timing: gates
# at up to 774 ps, registers at about 940 ps). Built without insertion delay,
# the gated branches were left unbalanced (414 to 839 ps). The builder now
# sees the top's registers and gates alone, with insertion delay, and
# post_cts.tcl hangs the partitions on a trunk of their own, balanced
# against the top's registers.
set block [ord::get_db_block]
set ::top_partition_pins {}
set parked [odb::dbNet_create $block clk_trunk_parked]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_setup: [$inst getName] has no clk_core connection"
    }
    $iterm disconnect
    $iterm connect $parked
    lappend ::top_partition_pins [$inst getName]
}
if {[llength $::top_partition_pins] != 8} {
    error "cts_setup: found [llength $::top_partition_pins] partitions, expected 8"
}
puts "Clock tree: [llength $::top_partition_pins] partition clock pins parked off clk_core"

# Split the top's sinks into regions with a root buffer each
# The top's registers sit in four bands (the spine, the strips along the north
# and south edges, and the west column). Built as one tree, the builder's
# branch points fell between the bands, and a leaf at the south-east corner
# hung from a branch in the west of the spine (461 to 773 ps of latency).
# Each region now gets its own tree under a root buffer at its centre, and
# post_cts.tcl pads the early regions.
source $::env(TOP_FLOW)/trunk.tcl
top_split_regions
