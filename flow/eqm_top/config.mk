# eqm_top top level

export DESIGN_NAME = eqm_top
export DESIGN_NICKNAME = eqm_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(TOP_ROOT)/flow/eqm_top
export TOP_COMMON = $(TOP_ROOT)/flow/common
# The shared hooks find each other through this name.
export LINK_COMMON = $(TOP_COMMON)

# Sources, with the partitions as black boxes
TOP_RTL ?= $(TOP_ROOT)/rtl/common/eqm_pkg.sv $(TOP_ROOT)/rtl/common/eqm_sync.sv \
           $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/link/*.sv)) \
           $(sort $(wildcard $(TOP_ROOT)/rtl/macros/*.v))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eqm_link
export SDC_FILE = $(TOP_FLOW)/func.sdc
# The flow unsets SDC_FILE after synthesis. Placement and the clock tree read
# this one, which leaves scan_en free so that shift paths get hold repair.
export TOP_SDC = $(TOP_FLOW)/flow.sdc

# Partition views: its own abstract once it exists, else the stand-in. The
# Liberty and GDS are used only when the partition has written them.
TOP_LINK_LEF ?= $(TOP_ROOT)/build/eqm_top/standin/eqm_link.lef
TOP_LINK_VIEWS = $(TOP_ROOT)/build/eqm_link/views
TOP_LINK_SLOW_LIB ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link_SS.lib)
TOP_LINK_FAST_LIB ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link_FF.lib)
TOP_LINK_GDS ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link.gds)
export ADDITIONAL_LEFS = $(TOP_LINK_LEF)
export ADDITIONAL_GDS = $(TOP_LINK_GDS)
# Without the partition's GDS the top is streamed with an empty eqm_link.
export GDS_ALLOW_EMPTY = $(if $(TOP_LINK_GDS),fake.*,eqm_link|fake.*)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LINK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LINK_FAST_LIB)

# Synthesis
export SYNTH_SCRIPT = $(TOP_COMMON)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The floorplan, pins, scan swap, taps and grid come from the top's own run
# (run_floorplan.tcl), which writes 2_floorplan.odb for the stages below.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_groups.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_seeds.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_COMMON)/padding.tcl
# The placement improver ignores the padding rule's padding and left 11
# padding violations, so detailed placement stops at legalization.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl
# Setup repair works on the worst tenth of the failing endpoints: the placed
# top misses by hundreds of ps on long spine paths, and a repair of every
# endpoint had not ended after 2,000 iterations.
export TNS_END_PERCENT = 10
export TOP_PLACE_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The partitions' clock pins are parked off clk_core while the tree is built
# (cts_setup.tcl), so the builder balances the top's gated and ungated
# registers with the gates' insertion delay, and post_cts.tcl hangs the
# partitions on a trunk of their own (trunk.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree works on every failing endpoint. With the
# release drain in two cycles and the clock gates at the leaves, 149
# endpoints failed after the tree (worst -173.1 ps), and 100 passes on the
# worst tenth of them reached -73.7 ps in 84 s. Hold repair may use the
# kit's delay cells (post_cts.tcl), and is bounded by its buffer count
# because each pass adds one buffer at most once it is near its margin.
export TOP_CTS_REPAIR = 1
export TOP_CTS_SETUP_ITERATIONS = 600
export TOP_CTS_HOLD_BUFFER_PERCENT = 8

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_rules.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
# Repair once more on the global route's parasitics, which see the long
# spine wires that placement estimates short.
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing
# The router stops before its stubborn-tiles passes and the ECO below routes
# the nets that still carry markers. Run to its end, it kept two markers of
# one M6 wire from pass 9 to pass 48 (run 2026-12-25-top-routed). With 46
# markers left from pass 13, its first stubborn-tiles pass (16) grew from 17
# to 47 GB in 18 minutes and was killed for memory (run
# 2026-12-26-top-pins-cfg). On the fourth layout the markers fell only from
# 167 after pass 11 to 149 after pass 15, while those four passes took 79
# minutes (run 2026-12-27-top-fourth-layout), so it stops after pass 11.
export DETAILED_ROUTE_END_ITERATION = 11

# ECO
# The top's ECO (eco.tcl) balances the clock on the routed parasitics
# (TOP_ECO_CLOCK), raising each leaf whose registers arrive more than
# TOP_ECO_CLOCK_WINDOW ps (late, slow) before the block's latest register,
# then takes failing paths off their detours, buffers long routed wires,
# repairs setup and hold, and routes the changed and marked nets again in
# at most LINK_ECO_ROUTE_PASSES repair steps. The window leaves
# room for the partitions' own tree (83 ps late at slow in their view).
export TOP_ECO_CLOCK = 1
export TOP_ECO_CLOCK_WINDOW = 85
# Useful skew at failing endpoints keeps this much slack (ps) on the paths
# that their registers launch (setup, slow) and capture (hold, fast).
export TOP_ECO_SKEW_MARGIN = 20
# and keeps a port register within this many ps (late, slow) after the
# port registers' mean arrival, 15 ps inside sign-off's port skew limit.
export TOP_ECO_PORT_SKEW = 40
# Leaf drivers with a register clock pin over this slew (ps, slow, routed)
# are sized up; 0 leaves them.
export TOP_ECO_CLOCK_SLEW = 55
# Such a pin further than this many um from its leaf driver gets a buffer
# of its own halfway along.
export TOP_ECO_CLOCK_REACH = 60
# Logic of a failing setup path that strays this many um from the way
# between its logic neighbours is moved beside the later one (0 leaves it).
export TOP_ECO_DETOUR = 60
# Nets that the ECO has not changed, with a pin over this slew (ps, slow,
# routed), and such nets over TOP_ECO_WIRE_LENGTH um on failing setup
# paths, get a buffer on their route (0 leaves them); the slew target is
# 30 ps inside the limit of 320 for the reroute of the split nets.
export TOP_ECO_WIRE_SLEW = 290
export TOP_ECO_WIRE_LENGTH = 150
export TOP_ECO_WIRE_BUFFER = BUFx6f_ASAP7_75t_L
# Buffers of port nets with a pin over this slew (ps, slow, routed) move
# beside their ports; 0 leaves them (the first round).
export TOP_ECO_PORT_SLEW = 0
# Buffers that drive a partition input pin over this slew (ps, slow, routed)
# with under TOP_ECO_PIN_SLACK ps of setup slack take the long-wire buffer's
# size; 0 leaves them. The partitions' views do not charge an input's slew:
# their input buffer took 141.6 ps at 278.8 ps of slew (run
# 2026-12-27-top-eco-rounds), about half the slew, which the slack limit
# covers for slews up to 300 ps.
export TOP_ECO_PIN_SLEW = 150
export TOP_ECO_PIN_SLACK = 150
# Leaf clock nets that the ECO routes again get blockages on M5 to M7 over
# their pins' box grown by this many um (negative: no blockages). Off: on
# the third layout at 2 um, 83 leaf nets took 90,169 blockage pieces round
# 8,204 holes for fixed clock wires and 4,571 more signal nets to route
# again, and the router's first step reached 10% in 16.6 minutes at three
# threads, against 6.8 minutes for the whole step at twelve without them
# (run 2026-12-27-top-fourth-layout).
export TOP_ECO_LEAF_MARGIN = -1
# Hold at the fast corner is held this many ps above its limit: with 5,
# sign-off read -2.1 ps after the reroute of the third layout's ECO (run
# 2026-12-26-top-eco-spacing-rule), a drift of 7.1 ps.
export LINK_ECO_HOLD_MARGIN = 10
# Setup (ps) and slew (percent) margins of the repairs; 20 and 20 made the
# routed setup worse
export TOP_ECO_SETUP_MARGIN = 0
export TOP_ECO_SLEW_MARGIN = 0
export LINK_ECO_SETUP = 1
export LINK_ECO_ROUTE_PASSES = 12

# ECO second round
# Settings of the first round that the second round (eco.tcl) takes other
# values of. It leaves the clock as the first round left it: in its first
# trial on the fourth layout it resized 64 routed leaf drivers, whose nets
# the resizer then timed on placement estimates, so that the setup repair
# started from -32.1 ps where the routed wires read -12.3. It leaves out the
# detours, whose estimate of a moved net stopped the second trial with a
# segmentation fault in the estimator (computeAverageCutResistance). It
# repairs a few endpoints within tens of ps on routed wires, and the nets
# that it makes are again timed on estimates until routed: setup gets
# 10 ps of margin, and hold keeps the first round's 10 ps against the
# drift of a reroute noted above.
export TOP_ECO2_SETTINGS = TOP_ECO_CLOCK=0 TOP_ECO_CLOCK_SLEW=0 TOP_ECO_DETOUR=0 TOP_ECO_PORT_SLEW=290 TOP_ECO_SETUP_MARGIN=10

# Finishing
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
# The static IR drop is judged at the bumps by sign-off and by the top's own
# IR run, not over the straps as the final report would.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
