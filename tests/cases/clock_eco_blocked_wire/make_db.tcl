# Small routed database with a blocked clock wire

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog $::env(CASE_DIR)/case.v
link_design eqm_link
read_sdc $::env(CASE_DIR)/case.sdc

# Place three cells on a small floorplan
initialize_floorplan -die_area {0 0 4.32 3.24} -core_area {0.54 0.54 3.78 2.7} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
set block [ord::get_db_block]
set x 1000
foreach name {clkbuf first second} {
  set inst [$block findInst $name]
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  incr x 700
}
detailed_placement

# Route the nets and keep the routed database
set_routing_layers -signal M2-M6 -clock M2-M6
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/case_route_drc.rpt
puts "case: routed with [drt::detailed_route_num_drvs] markers"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Block the first leaf clock segment on its own layer
# The router reports the wire against the blockage as a short, and since
# the net keeps its wire, the verify pass does not route it again.
set net [$block findNet clk_leaf]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
$iterator begin [$net getWire]
set blocked 0
while {!$blocked && [$iterator getNextPath $path]} {
  while {[$iterator getNextShape $piece]} {
    set shape [$piece cget -shape]
    if {![$shape isVia]} {
      odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      puts "case: blocked [$net getName] on [[$shape getTechLayer] getName] at ([$shape xMin], [$shape yMin]) to ([$shape xMax], [$shape yMax])"
      set blocked 1
      break
    }
  }
}
if {!$blocked} {
  error "case: [$net getName] has no segment to block"
}
write_db $::env(RESULTS_DIR)/blocked.odb
