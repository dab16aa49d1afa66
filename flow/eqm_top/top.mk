# eqm_top flow targets

TOP_CONFIG = $(FLOW_ROOT)/flow/eqm_top/config.mk
TOP_WORK ?= $(FLOW_ROOT)/build/eqm_top
TOP_RTL ?= $(FLOW_ROOT)/rtl/common/eqm_pkg.sv $(FLOW_ROOT)/rtl/common/eqm_sync.sv \
           $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(FLOW_ROOT)/rtl/link/*.sv)) \
           $(sort $(wildcard $(FLOW_ROOT)/rtl/macros/*.v))
TOP_CPUS ?= 0-7
TOP_RESULTS = $(TOP_WORK)/results/asap7/eqm_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/eqm_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_FLOORPLAN = $(TOP_WORK)/floorplan
TOP_SCRIPTS = $(FLOW_ROOT)/flow/eqm_top
TOP_COMMON = $(FLOW_ROOT)/flow/common

# The partition's own views once they exist, else the stand-in abstract
TOP_LINK_VIEWS = $(FLOW_ROOT)/build/eqm_link/views
TOP_LINK_LEF ?= $(firstword $(wildcard $(TOP_LINK_VIEWS)/eqm_link.lef) $(TOP_WORK)/standin/eqm_link.lef)
TOP_LINK_SLOW_LIB ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link_SS.lib)
TOP_LINK_FAST_LIB ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link_FF.lib)
TOP_LINK_GDS ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link.gds)

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The flow's goals must run in order, so its make gets -j 1 also when
# this one runs with -j.
TOP_ORFS = env TMPDIR=/tmp TERM=dumb taskset -c $(TOP_CPUS) \
  $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=8 \
  TOP_RTL="$(TOP_RTL)" TOP_LINK_LEF=$(TOP_LINK_LEF) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  TOP_LINK_SLOW_LIB="$(TOP_LINK_SLOW_LIB)" TOP_LINK_FAST_LIB="$(TOP_LINK_FAST_LIB)" \
  TOP_LINK_GDS="$(TOP_LINK_GDS)"
TOP_OPENROAD = env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(TOP_RESULTS) IR_DIR=$(TOP_FLOORPLAN) TOP_FLOW=$(TOP_SCRIPTS) \
  taskset -c $(TOP_CPUS) openroad -no_init -threads 8 -exit

# Inputs of each stage, by content
TOP_SDC_FILES = $(addprefix $(TOP_SCRIPTS)/,func.sdc interface.sdc crossings.sdc)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_COMMON)/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(TOP_LINK_LEF) $(TOP_SCRIPTS)/flow.sdc $(TOP_COMMON)/scan_swap.tcl \
  $(addprefix $(TOP_SCRIPTS)/,run_floorplan.tcl floorplan.tcl pins.tcl m7_reserve.tcl pdn.tcl stubs.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_LINK_SLOW_LIB) $(TOP_LINK_FAST_LIB) \
  $(TOP_COMMON)/padding.tcl $(TOP_COMMON)/place_repair.tcl \
  $(addprefix $(TOP_SCRIPTS)/,place_groups.tcl place_seeds.tcl gate_split.tcl scan_chains.tcl place_report.tcl)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(addprefix $(TOP_SCRIPTS)/,cts_setup.tcl post_cts.tcl trunk.tcl gate_flatten.tcl stage_report.tcl)
TOP_GLOBAL_ROUTE_INPUTS = $(TOP_STAMPS)/cts.hash \
  $(addprefix $(TOP_SCRIPTS)/,route_rules.tcl net_names.tcl clock_layers.tcl post_global_route.tcl clock_preroute.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/global_route.hash
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.hash $(addprefix $(TOP_COMMON)/,route_extract.tcl padding.tcl) \
  $(addprefix $(TOP_SCRIPTS)/,eco.tcl trunk.tcl clock_layers.tcl)
TOP_ECO2_INPUTS = $(TOP_STAMPS)/eco.hash $(TOP_SCRIPTS)/eco_extract.tcl
TOP_CLOCK_ECO_INPUTS = $(TOP_STAMPS)/eco2.hash $(addprefix $(TOP_SCRIPTS)/,clock_layer_eco.tcl clock_preroute.tcl)
TOP_CLOCK_ECO2_INPUTS = $(TOP_STAMPS)/clock_eco.hash $(addprefix $(TOP_SCRIPTS)/,clock_layer_eco.tcl clock_preroute.tcl)
TOP_CLOSE_ECO_INPUTS = $(TOP_STAMPS)/clock_eco2.hash \
  $(addprefix $(TOP_SCRIPTS)/,close_extract.tcl close_eco.tcl eco.tcl trunk.tcl clock_layers.tcl clock_layer_eco.tcl clock_preroute.tcl)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/close_eco.hash $(TOP_LINK_GDS) $(TOP_SCRIPTS)/final_rc.tcl
TOP_IR_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_SCRIPTS)/ir.tcl $(TOP_SCRIPTS)/bumps.tcl

# Each stage hashes its own section of the config, so that a setting of a
# later stage restarts the flow there. Lines above the first of these
# headings belong to synthesis.
TOP_SECTIONS = Floorplan|Placement|Clock tree|Routing|Detailed routing|ECO|ECO second round|Finishing
top_section = awk -v want='$(1)' 'BEGIN {section = "early"} /^\# ($(TOP_SECTIONS))$$/ {section = substr($$0, 3)} section == want' $(TOP_CONFIG)

# Rewrite a stage's hash only when the content of its inputs changed, so
# that make redoes the stage on content and never on dates alone. A fourth
# argument adds settings of this file (the clock pre-route's passes).
define top_hash
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; $(if $(3),$(call top_section,$(3)) | sha256sum;) echo "$(subst $(FLOW_ROOT)/,,$(TOP_RTL)) $(TOP_DONT_USE)";$(if $(4), echo "$(4)";) } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "top: $(notdir $(basename $(1))) inputs changed"; fi
endef

.PHONY: top-hash-force
top-hash-force:

$(TOP_STAMPS)/synth.hash: top-hash-force
	$(call top_hash,$@,$(TOP_SYNTH_INPUTS),early)

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash top-hash-force
	$(call top_hash,$@,$(TOP_FLOORPLAN_INPUTS),Floorplan)

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash top-hash-force
	$(call top_hash,$@,$(TOP_PLACE_INPUTS),Placement)

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash top-hash-force
	$(call top_hash,$@,$(TOP_CTS_INPUTS),Clock tree)

$(TOP_STAMPS)/global_route.hash: $(TOP_STAMPS)/cts.hash top-hash-force
	$(call top_hash,$@,$(TOP_GLOBAL_ROUTE_INPUTS),Routing,$(TOP_CLOCK_PASSES))

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/global_route.hash top-hash-force
	$(call top_hash,$@,$(TOP_ROUTE_INPUTS),Detailed routing)

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.hash top-hash-force
	$(call top_hash,$@,$(TOP_ECO_INPUTS),ECO)

$(TOP_STAMPS)/eco2.hash: $(TOP_STAMPS)/eco.hash top-hash-force
	$(call top_hash,$@,$(TOP_ECO2_INPUTS),ECO second round)

$(TOP_STAMPS)/clock_eco.hash: $(TOP_STAMPS)/eco2.hash top-hash-force
	$(call top_hash,$@,$(TOP_CLOCK_ECO_INPUTS),,ring $(TOP_CLOCK_ECO_RING) rounds $(TOP_CLOCK_ECO_ROUNDS))

$(TOP_STAMPS)/clock_eco2.hash: $(TOP_STAMPS)/clock_eco.hash top-hash-force
	$(call top_hash,$@,$(TOP_CLOCK_ECO2_INPUTS),,leaf rounds $(TOP_CLOCK_ECO_LEAF_ROUNDS) trunk rounds $(TOP_CLOCK_ECO_MORE_ROUNDS))

$(TOP_STAMPS)/close_eco.hash: $(TOP_STAMPS)/clock_eco2.hash top-hash-force
	$(call top_hash,$@,$(TOP_CLOSE_ECO_INPUTS),,slew $(TOP_CLOSE_SLEW) clock $(TOP_CLOSE_CLOCK_SLEW) gate $(TOP_CLOSE_GATE_MARGIN))

$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/close_eco.hash top-hash-force
	$(call top_hash,$@,$(TOP_FINAL_INPUTS),Finishing)

$(TOP_STAMPS)/ir.hash: $(TOP_STAMPS)/floorplan.hash top-hash-force
	$(call top_hash,$@,$(TOP_IR_INPUTS))

# stand-in abstract of the partition, rewritten only when its content
# changes, so that a new checkout's dates alone redo no synthesis
$(TOP_WORK)/standin/eqm_link.lef: top-hash-force
	@mkdir -p $(dir $@)
	@tclsh $(FLOW_ROOT)/flow/eqm_top/standin_lef.tcl $@.new > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: stand-in abstract changed"; fi

# Stages, each saving its database
$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/synth.hash $(TOP_WORK)/standin/eqm_link.lef
	@echo "top: synthesis"
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	@echo "top: synthesis done"

# floorplan, pins, reserved M7 tracks, scan flops, taps and power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/1_synth.v
	@echo "top: floorplan on $(notdir $(TOP_LINK_LEF)) from $(notdir $(patsubst %/,%,$(dir $(TOP_LINK_LEF))))"
	@rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/run_floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan > /dev/null
	@grep -h "^floorplan:\|^pins:\|^m7_reserve:\|^stubs:\|^pdn:\|^Scan swap\|^run_floorplan" $(TOP_LOGS)/2_floorplan.log
	@test -f $@ || { tail -20 $(TOP_LOGS)/2_floorplan.log; exit 1; }
	@echo "top: floorplan done"

# Global placement by group, scan chains, repair and detailed placement. The
# pins are fixed by the floorplan, so the flow's pin placement is left out.
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash $(TOP_RESULTS)/2_floorplan.odb
	@echo "top: placement"
	@rm -f $(TOP_RESULTS)/3_* $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-3_1_place_gp_skip_io
	cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "top: placement done"

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash $(TOP_RESULTS)/3_place.odb
	@echo "top: clock tree"
	@rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-4_1_cts do-4_cts
	@echo "top: clock tree done"

# The clock nets are routed after the global route and before the signal
# nets (clock_preroute.tcl), each pass in a session of its own, on a copy
# of the global route's database, which goes back to its name only when
# every pass has ended well.
# The leaf pass comes first (it needs the trunk without wires): left to the
# detailed route, the leaf nets went up to M5 and M6 on 3,129 shapes of the
# third layout, though their guides lie on M1 to M4; the leaf pass alone
# on that layout's global route routed them with 0 markers and 0 shapes
# over the rule in 2,465 s at seven threads (run
# 2026-12-26-top-balanced-tree).
TOP_CLOCK_PASSES = leaf: trunk:0 trunk:1 trunk:2 trunk:3 check:
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/global_route.hash $(TOP_RESULTS)/4_cts.odb
	@echo "top: global route"
	@rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_1_grt
	mv $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_clock.odb
	@for pass in $(TOP_CLOCK_PASSES); do \
	  name=$${pass%%:*}; group=$${pass##*:}; \
	  echo "top: clock pre-route, $$name pass $$group"; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/clock_preroute.tcl RUN_LOG_NAME_STEM=5_1_clock_$$name$$group \
	    TOP_CLOCK_PASS=$$name TOP_CLOCK_GROUP=$$group || exit 1; \
	done
	mv $(TOP_RESULTS)/5_1_clock.odb $(TOP_RESULTS)/5_1_grt.odb
	@grep -h "^Clock pre-route: .*rule\|^Clock pre-route: .*took\|^Clock pre-route: .*left to" $(TOP_LOGS)/5_1_clock_*.log
	@echo "top: global route done"

# The detailed route runs at a fixed thread count of its own, so that it
# repeats exactly on whichever CPUs it gets; at 8 threads it took 3 h 26 min
# and 19 GB (run 2026-12-26-top-routed).
TOP_ROUTE_THREADS ?= 12
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash $(TOP_RESULTS)/5_1_grt.odb
	@echo "top: detailed route and filler at $(TOP_ROUTE_THREADS) threads"
	@rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	@rm -f $(TOP_WORK)/reports/asap7/eqm_top/base/5_route_drc.rpt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "top: detailed route done"

# The ECO takes the place of the flow's fill step, which only copies the
# routed database on this platform. It runs in two rounds, each a stage of
# its own: the first on the detailed route, which it writes as 5_5_eco.odb,
# and the second on that result, extracted again (see eco.tcl), which it
# writes as 5_7_eco.odb. Its reroute runs at a fixed thread count of its
# own, as the detailed route does: on the fourth layout the first round took
# 52 minutes at 12 threads with its extraction, 31.5 GB (run
# 2026-12-27-top-eco-detours).
TOP_ECO_THREADS ?= 12
$(TOP_RESULTS)/5_5_eco.odb: $(TOP_STAMPS)/eco.hash $(TOP_RESULTS)/5_route.odb
	@echo "top: ECO round 1, repair and clean-up on the routed database at $(TOP_ECO_THREADS) threads"
	@rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_5_* $(TOP_RESULTS)/5_6_* $(TOP_RESULTS)/5_7_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco TOP_ECO_ROUND=1
	mv $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_5_eco.sdc
	mv $(TOP_RESULTS)/6_1_fill.odb $@
	@echo "top: ECO round 1 done"

$(TOP_RESULTS)/5_7_eco.odb: $(TOP_STAMPS)/eco2.hash $(TOP_RESULTS)/5_5_eco.odb
	@echo "top: ECO round 2 on the first round's routed result at $(TOP_ECO_THREADS) threads"
	@rm -f $(TOP_RESULTS)/5_6_* $(TOP_RESULTS)/5_7_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_6_eco TOP_ECO_ROUND=2
	mv $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_7_eco.sdc
	mv $(TOP_RESULTS)/6_1_fill.odb $@
	@echo "top: ECO round 2 done"

# The clock layer ECO routes again the clock nets that break the
# clock-layer rule after the ECO, each pass in a session of its own on a
# copy of the second round's result (see clock_layer_eco.tcl): the leaf
# pass, then trunk rounds until one finds nothing to route. A trunk pin's
# window sits in a ring of TOP_CLOCK_ECO_RING um blocked on M2 to M4. A
# failed pass removes 6_1_fill.odb, so that make never takes a half-done
# database as up to date.
TOP_CLOCK_ECO_RING = 3
TOP_CLOCK_ECO_ROUNDS = 0 1 2 3 4 5
TOP_CLOCK_ECO = $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_SCRIPTS)/clock_layer_eco.tcl \
  TOP_CLOCK_ECO_RING=$(TOP_CLOCK_ECO_RING)
$(TOP_RESULTS)/5_8_clock.odb: $(TOP_STAMPS)/clock_eco.hash $(TOP_RESULTS)/5_7_eco.odb
	@echo "top: clock layer ECO at $(TOP_ECO_THREADS) threads, leaf pass"
	@rm -f $(TOP_RESULTS)/6_* $(TOP_RESULTS)/5_8_clock.* $(TOP_LOGS)/5_8_clock_*
	cp $(TOP_RESULTS)/5_7_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_7_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	touch $(TOP_RESULTS)/6_1_fill.skip
	$(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_8_clock_leaf TOP_CLOCK_ECO_PASS=leaf || { rm -f $(TOP_RESULTS)/6_1_fill.odb; exit 1; }
	@for round in $(TOP_CLOCK_ECO_ROUNDS); do \
	  echo "top: clock layer ECO, trunk round $$round"; \
	  $(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_8_clock_trunk_$$round TOP_CLOCK_ECO_PASS=trunk \
	    TOP_CLOCK_ECO_ROUND=$$round || { rm -f $(TOP_RESULTS)/6_1_fill.odb; exit 1; }; \
	  if grep -q "^Clock layer ECO: .* nets to route again, 0 in this pass" $(TOP_LOGS)/5_8_clock_trunk_$$round.log; then break; fi; \
	done
	mv $(TOP_RESULTS)/6_1_fill.skip $(TOP_RESULTS)/5_8_clock.skip
	mv $(TOP_RESULTS)/6_1_fill.odb $@
	@grep -h "^Clock layer ECO: .*\(break the\|took\|left\)" $(TOP_LOGS)/5_8_clock_*.log
	@echo "top: clock layer ECO done"

# A failed leaf pass keeps none of its nets, even when its markers name
# only one of them, so the second clock layer stage runs leaf rounds
# without the nets of earlier markers, then more trunk rounds, on the
# first stage's result and its list of nets left alone. It removes no
# final result, so that a sign-off of the last one can run beside it.
TOP_CLOCK_ECO_LEAF_ROUNDS = 1 2
TOP_CLOCK_ECO_MORE_ROUNDS = 6 7 8
$(TOP_RESULTS)/5_9_clock.odb: $(TOP_STAMPS)/clock_eco2.hash $(TOP_RESULTS)/5_8_clock.odb
	@echo "top: clock layer ECO, second stage at $(TOP_ECO_THREADS) threads"
	@rm -f $(TOP_RESULTS)/6_1_* $(TOP_RESULTS)/5_9_clock.* $(TOP_LOGS)/5_9_clock_*
	cp $(TOP_RESULTS)/5_7_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_8_clock.skip $(TOP_RESULTS)/6_1_fill.skip
	cp $(TOP_RESULTS)/5_8_clock.odb $(TOP_RESULTS)/6_1_fill.odb
	@for round in $(TOP_CLOCK_ECO_LEAF_ROUNDS); do \
	  echo "top: clock layer ECO, leaf round $$round"; \
	  $(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_9_clock_leaf_$$round TOP_CLOCK_ECO_PASS=leaf || { rm -f $(TOP_RESULTS)/6_1_fill.odb; exit 1; }; \
	  if grep -q "^Clock layer ECO: .* nets to route again, 0 in this pass" $(TOP_LOGS)/5_9_clock_leaf_$$round.log; then break; fi; \
	done
	@for round in $(TOP_CLOCK_ECO_MORE_ROUNDS); do \
	  echo "top: clock layer ECO, trunk round $$round"; \
	  $(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_9_clock_trunk_$$round TOP_CLOCK_ECO_PASS=trunk \
	    TOP_CLOCK_ECO_ROUND=$$round || { rm -f $(TOP_RESULTS)/6_1_fill.odb; exit 1; }; \
	  if grep -q "^Clock layer ECO: .* nets to route again, 0 in this pass" $(TOP_LOGS)/5_9_clock_trunk_$$round.log; then break; fi; \
	done
	mv $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_9_clock.sdc
	mv $(TOP_RESULTS)/6_1_fill.skip $(TOP_RESULTS)/5_9_clock.skip
	mv $(TOP_RESULTS)/6_1_fill.odb $@
	@grep -h "^Clock layer ECO: .*\(break the\|took\|left\)" $(TOP_LOGS)/5_9_clock_*.log
	@echo "top: clock layer ECO, second stage done"

# The closing ECO buffers the pins that are still over a slew limit after
# the clock-layer ECO (see close_eco.tcl) and routes what it changed; a
# leaf pass and a trunk round of the clock-layer ECO then take the nets
# that it routed again back to their layers. TOP_CLOSE_SLEW is 20 ps
# under the signal limit of 320 ps, as in the ECO's step for long wires
# (290 ps there). TOP_CLOSE_CLOCK_SLEW is 65 ps at slow, near the limit
# of 60 ps at TT under a leaf buffer (the ratio of one pin read both ways,
# see close_eco.tcl). At 60 ps the stage picked 28 leaf nets, most of them
# under the release counts' clock gates, whose pins sign-off reads under
# 60 ps at TT; their buffers moved the clock of about 250 registers later
# and took hold to -9.6 ps before repair.
# TOP_CLOSE_GATE_MARGIN is the setup slack at slow under which a clock
# gate's enable takes a delay buffer on the gate's clock; sign-off and the
# flow's extraction differ by more than 5 ps on such a path.
TOP_CLOSE_SLEW = 300
TOP_CLOSE_CLOCK_SLEW = 65
TOP_CLOSE_GATE_MARGIN = 10
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/close_eco.hash $(TOP_RESULTS)/5_9_clock.odb
	@echo "top: closing ECO at $(TOP_ECO_THREADS) threads"
	@rm -f $(TOP_RESULTS)/6_1_* $(TOP_RESULTS)/5_9_clock.spef $(TOP_LOGS)/5_10_*
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/close_extract.tcl RUN_LOG_NAME_STEM=5_10_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_SCRIPTS)/close_eco.tcl RUN_LOG_NAME_STEM=5_10_close \
	  TOP_CLOSE_SLEW=$(TOP_CLOSE_SLEW) TOP_CLOSE_CLOCK_SLEW=$(TOP_CLOSE_CLOCK_SLEW) TOP_CLOSE_GATE_MARGIN=$(TOP_CLOSE_GATE_MARGIN) \
	  || { rm -f $@; exit 1; }
	cp $(TOP_RESULTS)/5_9_clock.skip $(TOP_RESULTS)/6_1_fill.skip
	$(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_10_clock_leaf TOP_CLOCK_ECO_PASS=leaf || { rm -f $@; exit 1; }
	$(TOP_CLOCK_ECO) RUN_LOG_NAME_STEM=5_10_clock_trunk TOP_CLOCK_ECO_PASS=trunk TOP_CLOCK_ECO_ROUND=9 || { rm -f $@; exit 1; }
	@grep -h "^close ECO: \|^top ECO closing\|^Clock layer ECO: .*\(break the\|took\|left\)" $(TOP_LOGS)/5_10_*.log
	@echo "top: closing ECO done"

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.hash $(TOP_RESULTS)/6_1_fill.odb
	@echo "top: final report and GDS with $(if $(TOP_LINK_GDS),the partition's GDS,an empty eqm_link)"
	@rm -f $(TOP_RESULTS)/6_final* $(TOP_RESULTS)/6_1_merged.gds
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	@echo "top: final report and GDS done"

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb

# static IR drop of the top grid at the floorplan
$(TOP_FLOORPLAN)/ir.rpt: $(TOP_STAMPS)/ir.hash $(TOP_RESULTS)/2_floorplan.odb
	@echo "top: IR drop"
	@mkdir -p $(TOP_FLOORPLAN)
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/ir.tcl > $(TOP_FLOORPLAN)/ir.log 2>&1 || { tail -20 $(TOP_FLOORPLAN)/ir.log; exit 1; }
	@grep -h "^ir:\|^bumps:\|^Net\|Worstcase IR\|Percentage" $(TOP_FLOORPLAN)/ir.log | tee $@

.PHONY: top-standin top-synth top-floorplan top-place top-cts top-grt top-route top-eco1 top-eco2 top-eco top-final top-gds top-ir top-views top-image top-image-route
top-standin: $(TOP_WORK)/standin/eqm_link.lef
top-synth: $(TOP_RESULTS)/1_synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco1: $(TOP_RESULTS)/5_5_eco.odb
top-eco2: $(TOP_RESULTS)/5_7_eco.odb
top-eco: $(TOP_RESULTS)/6_1_fill.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
top-ir: $(TOP_FLOORPLAN)/ir.rpt
top-views: top-views-build

# floorplan picture for the run records
top-image: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(TOP_FLOORPLAN)
	env IMAGE_DB=$< IMAGE_SHAPES=$(TOP_FLOORPLAN)/shapes.txt openroad -no_init -exit $(TOP_SCRIPTS)/floorplan_shapes.tcl > $(TOP_FLOORPLAN)/shapes.log 2>&1
	python3 $(TOP_SCRIPTS)/floorplan_png.py $(TOP_FLOORPLAN)/shapes.txt $(FLOW_ROOT)/runs/eqm_top_floorplan.png 900

# picture of the routed top from its GDS
TOP_ROUTE_IMAGE ?= $(TOP_WORK)/image/eqm_top_route.png
TOP_ROUTE_LAYERS ?= M2,M3,M4,M5,M6
top-image-route: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(dir $(TOP_ROUTE_IMAGE))
	taskset -c $(TOP_CPUS) klayout -zz -r $(TOP_COMMON)/gds_png.py \
	  -rd gds=$< -rd png=$(TOP_ROUTE_IMAGE) -rd width=900 -rd layers=$(TOP_ROUTE_LAYERS)

# Failing setup paths of a stage, by class, split into wire, cell and clock
# parts (TOP_PATH_DB names the stage's database; TOP_PATH_SPEF adds routed
# parasitics)
TOP_PATH_DB ?= $(TOP_RESULTS)/4_cts.odb
TOP_PATH_SPEF ?=
TOP_PATH_OUT ?= $(TOP_WORK)/paths
.PHONY: top-paths top-route-summary
top-paths:
	@mkdir -p $(TOP_PATH_OUT)
	env PATH_DB=$(notdir $(TOP_PATH_DB)) PATH_SDC=3_place.sdc PATH_SPEF=$(TOP_PATH_SPEF) PATH_COUNT=3000 \
	  PATH_REPORT=$(TOP_PATH_OUT)/$(basename $(notdir $(TOP_PATH_DB))).rpt \
	  $(TOP_ORFS) NUM_CORES=1 RESULTS_DIR=$(dir $(TOP_PATH_DB)) WORK_HOME=$(TOP_PATH_OUT)/work \
	  run RUN_SCRIPT=$(TOP_SCRIPTS)/path_report.tcl > $(TOP_PATH_OUT)/path_report.log 2>&1 \
	  || { tail -20 $(TOP_PATH_OUT)/path_report.log; exit 1; }
	python3 $(TOP_SCRIPTS)/path_parts.py $(TOP_PATH_OUT)/$(basename $(notdir $(TOP_PATH_DB))).rpt

# Guide length by layer after global routing, and the router's markers by
# region (TOP_ROUTE_DRC names a marker report)
TOP_ROUTE_DRC ?= $(TOP_WORK)/reports/asap7/eqm_top/base/5_route_drc.rpt
top-route-summary:
	python3 $(TOP_SCRIPTS)/route_summary.py --sizes $(TOP_RESULTS)/floorplan_sizes.tcl \
	  --guides $(TOP_RESULTS)/route.guide $(if $(wildcard $(TOP_ROUTE_DRC)),--drc $(TOP_ROUTE_DRC))

include $(FLOW_ROOT)/flow/eqm_top/views.mk
