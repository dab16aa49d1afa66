# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# eqm_link settings
LINK_CONFIG = $(FLOW_ROOT)/flow/eqm_link/config.mk
LINK_WORK ?= $(FLOW_ROOT)/build/eqm_link
LINK_RTL ?= $(FLOW_ROOT)/rtl/common/eqm_pkg.sv $(FLOW_ROOT)/rtl/common/eqm_sync.sv \
            $(sort $(wildcard $(FLOW_ROOT)/rtl/link/*.sv))
LINK_CPUS ?= 7-14
LINK_RESULTS = $(LINK_WORK)/results/asap7/eqm_link/base
LINK_LOGS = $(LINK_WORK)/logs/asap7/eqm_link/base
LINK_STAMPS = $(LINK_WORK)/stamps
LINK_CHECKS = $(LINK_WORK)/checks

# The platform sets DONT_USE_CELLS after the design's config, so it goes on
# the command line. DFFHQx4 has no scan twin.
LINK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys's abc hangs with a long TMPDIR and no TERM.
# The flow's goals must run in order, so its make gets -j 1 also when
# this one runs with -j.
LINK_ORFS = env TMPDIR=/tmp TERM=dumb taskset -c $(LINK_CPUS) \
  $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LINK_CONFIG) WORK_HOME=$(LINK_WORK) NUM_CORES=8 \
  LINK_RTL="$(LINK_RTL)" DONT_USE_CELLS="$(LINK_DONT_USE)" $(LINK_ORFS_ARGS)
LINK_OPENROAD = env TMPDIR=/tmp taskset -c $(LINK_CPUS) openroad -no_init -threads 8 -exit

# Inputs of each stage, by content
LINK_SYNTH_INPUTS = $(LINK_RTL) $(FLOW_ROOT)/flow/eqm_link/eqm_link.sdc \
  $(FLOW_ROOT)/flow/common/synth.tcl
LINK_FLOORPLAN_INPUTS = $(LINK_STAMPS)/synth.hash $(FLOW_ROOT)/flow/common/scan_swap.tcl \
  $(FLOW_ROOT)/flow/eqm_link/macros.tcl $(FLOW_ROOT)/flow/eqm_link/tapcell.tcl \
  $(FLOW_ROOT)/flow/eqm_link/pdn.tcl
LINK_GLOBAL_PLACE_INPUTS = $(LINK_STAMPS)/floorplan.hash $(FLOW_ROOT)/flow/common/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/eqm_link/pins.tcl
LINK_PLACE_INPUTS = $(LINK_STAMPS)/global_place.hash $(FLOW_ROOT)/flow/common/padding.tcl \
  $(FLOW_ROOT)/flow/common/place_repair.tcl
LINK_CTS_INPUTS = $(LINK_STAMPS)/place.hash $(FLOW_ROOT)/flow/common/cts_setup.tcl \
  $(FLOW_ROOT)/flow/common/post_cts.tcl $(FLOW_ROOT)/flow/common/stage_summary.tcl \
  $(FLOW_ROOT)/flow/common/connect_supplies.tcl $(FLOW_ROOT)/flow/common/clock_leaf_slew.tcl \
  $(FLOW_ROOT)/flow/common/scan_restitch.tcl
LINK_GLOBAL_ROUTE_INPUTS = $(LINK_STAMPS)/cts.hash $(FLOW_ROOT)/flow/common/route_rules.tcl \
  $(FLOW_ROOT)/flow/common/clock_layers.tcl $(FLOW_ROOT)/flow/common/post_global_route.tcl \
  $(FLOW_ROOT)/flow/common/clock_guides.tcl
LINK_ROUTE_INPUTS = $(LINK_STAMPS)/global_route.hash
LINK_ECO_INPUTS = $(LINK_STAMPS)/route.hash $(FLOW_ROOT)/flow/common/route_eco.tcl \
  $(FLOW_ROOT)/flow/common/route_extract.tcl \
  $(FLOW_ROOT)/flow/common/padding.tcl $(FLOW_ROOT)/flow/common/stage_summary.tcl
LINK_CLOCK_ECO_INPUTS = $(LINK_STAMPS)/eco.hash $(FLOW_ROOT)/flow/common/clock_layer_eco.tcl \
  $(FLOW_ROOT)/flow/common/clock_layers.tcl
LINK_FINAL_INPUTS = $(LINK_STAMPS)/clock_eco.hash $(FLOW_ROOT)/flow/common/final_corners.tcl

# Each stage hashes its own section of the config, so that a setting of a
# later stage restarts the flow there. Lines above the first of these
# headings belong to synthesis.
LINK_SECTIONS = Floorplan|Placement|Clock tree|Routing|Detailed routing|ECO|Finishing
link_section = awk -v want='$(1)' 'BEGIN {section = "early"} /^\# ($(LINK_SECTIONS))$$/ {section = substr($$0, 3)} section == want' $(LINK_CONFIG)

# Rewrite a stage's hash only when the content of its inputs changed, so
# that make redoes the stage on content and never on dates alone.
define link_hash
	@mkdir -p $(LINK_STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; $(if $(3),$(call link_section,$(3)) | sha256sum;) echo "$(LINK_RTL) $(LINK_DONT_USE) $(LINK_ORFS_ARGS)"; } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "link: $(notdir $(basename $(1))) inputs changed"; fi
endef

.PHONY: link-hash-force
link-hash-force:

$(LINK_STAMPS)/synth.hash: link-hash-force
	$(call link_hash,$@,$(LINK_SYNTH_INPUTS),early)

$(LINK_STAMPS)/floorplan.hash: $(LINK_STAMPS)/synth.hash link-hash-force
	$(call link_hash,$@,$(LINK_FLOORPLAN_INPUTS),Floorplan)

$(LINK_STAMPS)/global_place.hash: $(LINK_STAMPS)/floorplan.hash link-hash-force
	$(call link_hash,$@,$(LINK_GLOBAL_PLACE_INPUTS),Placement)

$(LINK_STAMPS)/place.hash: $(LINK_STAMPS)/global_place.hash link-hash-force
	$(call link_hash,$@,$(LINK_PLACE_INPUTS))

$(LINK_STAMPS)/cts.hash: $(LINK_STAMPS)/place.hash link-hash-force
	$(call link_hash,$@,$(LINK_CTS_INPUTS),Clock tree)

$(LINK_STAMPS)/global_route.hash: $(LINK_STAMPS)/cts.hash link-hash-force
	$(call link_hash,$@,$(LINK_GLOBAL_ROUTE_INPUTS),Routing)

$(LINK_STAMPS)/route.hash: $(LINK_STAMPS)/global_route.hash link-hash-force
	$(call link_hash,$@,$(LINK_ROUTE_INPUTS),Detailed routing)

$(LINK_STAMPS)/eco.hash: $(LINK_STAMPS)/route.hash link-hash-force
	$(call link_hash,$@,$(LINK_ECO_INPUTS),ECO)

$(LINK_STAMPS)/clock_eco.hash: $(LINK_STAMPS)/eco.hash link-hash-force
	$(call link_hash,$@,$(LINK_CLOCK_ECO_INPUTS))

$(LINK_STAMPS)/final.hash: $(LINK_STAMPS)/clock_eco.hash link-hash-force
	$(call link_hash,$@,$(LINK_FINAL_INPUTS),Finishing)

# Stages
$(LINK_RESULTS)/1_synth.odb: $(LINK_STAMPS)/synth.hash
	@echo "link: synthesis"
	@rm -f $(LINK_RESULTS)/1_* $(LINK_RESULTS)/clock_period.txt
	$(LINK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@echo "link: synthesis done"

$(LINK_RESULTS)/2_floorplan.odb: $(LINK_STAMPS)/floorplan.hash $(LINK_RESULTS)/1_synth.odb
	@echo "link: floorplan"
	$(LINK_ORFS) do-floorplan
	@echo "link: floorplan done"

$(LINK_RESULTS)/3_3_place_gp.odb: $(LINK_STAMPS)/global_place.hash $(LINK_RESULTS)/2_floorplan.odb
	@echo "link: global placement"
	$(LINK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "link: global placement done"

$(LINK_RESULTS)/3_place.odb: $(LINK_STAMPS)/place.hash $(LINK_RESULTS)/3_3_place_gp.odb
	@echo "link: repair and detailed placement"
	$(LINK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "link: placement done"

$(LINK_RESULTS)/4_cts.odb: $(LINK_STAMPS)/cts.hash $(LINK_RESULTS)/3_place.odb
	@echo "link: clock tree"
	@rm -f $(LINK_RESULTS)/4_*
	$(LINK_ORFS) do-4_1_cts do-4_cts
	@echo "link: clock tree done"

$(LINK_RESULTS)/5_1_grt.odb: $(LINK_STAMPS)/global_route.hash $(LINK_RESULTS)/4_cts.odb
	@echo "link: global route"
	@rm -f $(LINK_RESULTS)/5_*
	$(LINK_ORFS) do-5_1_grt
	@echo "link: global route done"

$(LINK_RESULTS)/5_route.odb: $(LINK_STAMPS)/route.hash $(LINK_RESULTS)/5_1_grt.odb
	@echo "link: detailed route and filler"
	@rm -f $(LINK_WORK)/reports/asap7/eqm_link/base/5_route_drc.rpt
	$(LINK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "link: detailed route done"

# The ECO takes the place of the flow's fill step, which only copies the
# routed database on this platform. Timing repair and clean-up write
# 5_4_eco.odb, and the clock layer ECO then routes the clock nets again on a
# copy of it, each pass in a session of its own, and writes 6_1_fill.odb.
# The two are kept apart so that a change to the clock layer ECO does not
# run the timing repair again. Every clock pass rewrites 6_1_fill.odb in
# place, so a failed pass moves it to 6_1_fill.failed.odb, for probes, to
# keep make from taking a half-done database as up to date. The trunk
# repair rounds stop at the first one that finds nothing to route, or that
# repeats the round two before it, after ten at most. Both run at a fixed
# thread count, so that they repeat exactly whichever CPUs they get; at four
# threads the timing repair's detailed router peaks near 10 GB and each
# clock pass near 8 GB.
LINK_ECO_THREADS ?= 4
LINK_ECO_ORFS = $(LINK_ORFS) NUM_CORES=$(LINK_ECO_THREADS)
LINK_CLOCK_ECO = $(LINK_ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/clock_layer_eco.tcl
# What a repair round started from and did: the check's marker count, the
# nets it took and the markers it ended with. The rounds alternate between
# two choices of net, so a round that matches the one two before it would
# repeat the same pair of rounds to the end.
link_round_state = cat $(LINK_LOGS)/5_7_clock_check_$(1).log $(LINK_LOGS)/5_7_clock_repair_$(1).log | \
  grep -e "router markers" -e "of them in repair round" -e "routed with" | \
  sed -e "s/repair round [0-9]*/repair round/" -e "s/repair_[0-9]*/repair/"
LINK_ECO_UNDO = || { mv -f $@ $(basename $@).failed.odb; exit 1; }
$(LINK_RESULTS)/5_4_eco.odb: $(LINK_STAMPS)/eco.hash $(LINK_RESULTS)/5_route.odb
	@echo "link: repair and clean-up on the routed database at $(LINK_ECO_THREADS) threads"
	@rm -f $(LINK_RESULTS)/5_4_eco.* $(LINK_RESULTS)/6_*
	$(LINK_ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(LINK_ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	mv $(LINK_RESULTS)/6_1_fill.sdc $(LINK_RESULTS)/5_4_eco.sdc
	mv $(LINK_RESULTS)/6_1_fill.odb $@
	@echo "link: timing repair done"

$(LINK_RESULTS)/6_1_fill.odb: $(LINK_STAMPS)/clock_eco.hash $(LINK_RESULTS)/5_4_eco.odb
	@echo "link: clock layer ECO at $(LINK_ECO_THREADS) threads, leaf nets"
	@rm -f $(LINK_RESULTS)/6_* $(LINK_WORK)/reports/asap7/eqm_link/base/5_clock_* $(LINK_LOGS)/5_[5-9]_clock_*
	cp $(LINK_RESULTS)/5_4_eco.sdc $(LINK_RESULTS)/6_1_fill.sdc
	cp $(LINK_RESULTS)/5_4_eco.odb $@
	$(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_5_clock_leaf LINK_CLOCK_ECO_PASS=leaf $(LINK_ECO_UNDO)
	@for group in 0 1 2 3; do \
	  echo "link: clock layer ECO, trunk group $$group"; \
	  $(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_6_clock_trunk_$$group LINK_CLOCK_ECO_PASS=trunk \
	    LINK_CLOCK_ECO_GROUP=$$group || { rm -f $@; exit 1; }; \
	done
	@for round in 0 1 2 3 4 5 6 7 8 9; do \
	  echo "link: clock layer ECO, check and trunk repair round $$round"; \
	  $(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_7_clock_check_$$round LINK_CLOCK_ECO_PASS=check || { rm -f $@; exit 1; }; \
	  $(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_7_clock_repair_$$round LINK_CLOCK_ECO_PASS=repair \
	    LINK_CLOCK_ECO_GROUP=$$round || { rm -f $@; exit 1; }; \
	  if grep -q ", 0 of them in repair round" $(LINK_LOGS)/5_7_clock_repair_$$round.log; then break; fi; \
	  if [ $$round -ge 2 ] && [ "$$($(call link_round_state,$$round))" = "$$($(call link_round_state,$$((round - 2))))" ]; then \
	    echo "link: repair round $$round repeats round $$((round - 2)), the repair rounds stop"; break; \
	  fi; \
	done
	@echo "link: clock layer ECO, check and clean-up"
	$(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_8_clock_check LINK_CLOCK_ECO_PASS=check $(LINK_ECO_UNDO)
	$(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_8_clock_clean LINK_CLOCK_ECO_PASS=clean $(LINK_ECO_UNDO)
	@echo "link: clock layer ECO, verify"
	$(LINK_CLOCK_ECO) RUN_LOG_NAME_STEM=5_9_clock_verify LINK_CLOCK_ECO_PASS=verify $(LINK_ECO_UNDO)
	@grep -h "^Clock layer ECO: .* pass took" $(LINK_LOGS)/5_[5-9]_clock_*.log
	@echo "link: ECO done"

$(LINK_RESULTS)/6_final.odb: $(LINK_STAMPS)/final.hash $(LINK_RESULTS)/6_1_fill.odb
	@echo "link: final report"
	@rm -f $(LINK_RESULTS)/6_final* $(LINK_RESULTS)/6_1_merged.gds
	$(LINK_ORFS) do-6_final.sdc do-6_report
	@echo "link: final report done"

$(LINK_RESULTS)/6_final.gds: $(LINK_RESULTS)/6_final.odb
	@echo "link: GDS"
	$(LINK_ORFS) do-gds
	@echo "link: GDS done"

.PHONY: link-synth link-floorplan link-place-gp link-place link-cts link-grt link-route link-eco link-final link-gds ci-link-place link-check-floorplan link-check-tests link-report-place link-image
link-synth: $(LINK_RESULTS)/1_synth.odb
link-floorplan: $(LINK_RESULTS)/2_floorplan.odb
link-place-gp: $(LINK_RESULTS)/3_3_place_gp.odb
link-place: $(LINK_RESULTS)/3_place.odb
link-cts: $(LINK_RESULTS)/4_cts.odb
link-grt: $(LINK_RESULTS)/5_1_grt.odb
link-route: $(LINK_RESULTS)/5_route.odb
link-eco: $(LINK_RESULTS)/6_1_fill.odb
link-final: $(LINK_RESULTS)/6_final.odb
link-gds: $(LINK_RESULTS)/6_final.gds

# Checks on a placed database: constraints in every mode, macros, supplies,
# then the floorplan and scan targets.
LINK_CHECK_DB ?= $(LINK_RESULTS)/3_3_place_gp.odb
LINK_CHECK_ENV = FLOW_HOME=$(FLOW_HOME)

link-check-floorplan:
	@echo "link: floorplan and scan check of $(notdir $(LINK_CHECK_DB))"
	$(LINK_CHECK_ENV) CHECK_DB=$(LINK_RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan \
	  CHECK_CONFIG=$(LINK_CONFIG) $(LINK_OPENROAD) $(FLOW_ROOT)/flow/common/check_floorplan.tcl
	$(LINK_CHECK_ENV) CHECK_DB=$(LINK_CHECK_DB) CHECK_STAGE=placed \
	  CHECK_CONFIG=$(LINK_CONFIG) $(LINK_OPENROAD) $(FLOW_ROOT)/flow/common/check_floorplan.tcl

# The constraint checks run in the flow's environment, for its libraries.
ci-link-place: link-place-gp
	@echo "link: constraint, macro and supply checks"
	@for mode in flow func shift; do \
	  $(LINK_CHECK_ENV) CHECK_DB=$(LINK_CHECK_DB) CHECK_MODE=$$mode \
	    $(LINK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk link-check-floorplan \
	  LINK_WORK=$(LINK_WORK) LINK_RTL="$(LINK_RTL)" LINK_CHECK_DB=$(LINK_CHECK_DB)
	@echo "link: CI checks passed"

# The floorplan check must fail on each bad case.
link-check-tests: link-place-gp
	@mkdir -p $(LINK_CHECKS)
	@for case in $(FLOW_ROOT)/tests/cases/floorplan_bad_*; do \
	  config=$(LINK_CONFIG); db=$(LINK_CHECK_DB); \
	  if [ -f $$case/config.mk ]; then config=$$case/config.mk; fi; \
	  if [ -f $$case/edit.tcl ]; then \
	    db=$(LINK_CHECKS)/$$(basename $$case).odb; \
	    CHECK_DB=$(LINK_CHECK_DB) CHECK_EDIT=$$case/edit.tcl CHECK_OUT=$$db \
	      $(LINK_OPENROAD) $(FLOW_ROOT)/flow/common/edit_db.tcl > $(LINK_CHECKS)/$$(basename $$case).edit.log 2>&1 || exit 1; \
	  fi; \
	  if $(LINK_CHECK_ENV) CHECK_DB=$$db CHECK_STAGE=placed CHECK_CONFIG=$$config \
	      $(LINK_OPENROAD) $(FLOW_ROOT)/flow/common/check_floorplan.tcl > $(LINK_CHECKS)/$$(basename $$case).log 2>&1; then \
	    echo "link: $$(basename $$case) passed the check, which should have failed"; exit 1; \
	  else \
	    echo "link: $$(basename $$case) fails as it should:"; grep -h "^FAIL" $(LINK_CHECKS)/$$(basename $$case).log; \
	  fi; \
	done

# The clock guide check must pass on the global route and fail on its bad
# case, which adds guides away from the pins on the wrong layers.
.PHONY: link-check-clock-guides
link-check-clock-guides: $(LINK_RESULTS)/5_1_grt.odb
	@mkdir -p $(LINK_CHECKS)
	@echo "link: clock guide check of 5_1_grt.odb"
	CHECK_DB=$(LINK_RESULTS)/5_1_grt.odb CHECK_EDIT= \
	  $(LINK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eqm_link/clock_guides_case.tcl RUN_LOG_NAME_STEM=clock_guides
	@if CHECK_DB=$(LINK_RESULTS)/5_1_grt.odb CHECK_EDIT=$(FLOW_ROOT)/tests/cases/clock_guides_off_pin/edit.tcl \
	    $(LINK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eqm_link/clock_guides_case.tcl RUN_LOG_NAME_STEM=clock_guides_off_pin \
	    > $(LINK_CHECKS)/clock_guides_off_pin.log 2>&1; then \
	  echo "link: clock_guides_off_pin passed the check, which should have failed"; exit 1; \
	fi
	@grep -q "FLW-0941" $(LINK_CHECKS)/clock_guides_off_pin.log \
	  || { echo "link: clock_guides_off_pin failed without FLW-0941"; tail -5 $(LINK_CHECKS)/clock_guides_off_pin.log; exit 1; }
	@echo "link: clock_guides_off_pin fails as it should:"; grep -h "^added\|FLW-0941" $(LINK_CHECKS)/clock_guides_off_pin.log

# Placed timing and worst paths
link-report-place: $(LINK_RESULTS)/3_place.odb
	REPORT_STAGE=3_place $(LINK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_place_report

# Layout picture of the placed partition
LINK_IMAGE ?= $(LINK_WORK)/image/eqm_link_place.png
link-image: $(LINK_RESULTS)/3_place.odb
	@mkdir -p $(dir $(LINK_IMAGE))
	IMAGE_DB=$(LINK_RESULTS)/3_place.odb IMAGE_BOXES=$(LINK_WORK)/image/boxes.txt \
	  $(LINK_OPENROAD) $(FLOW_ROOT)/flow/common/layout_boxes.tcl
	taskset -c $(LINK_CPUS) klayout -zz -r $(FLOW_ROOT)/flow/common/layout_png.py \
	  -rd boxes=$(LINK_WORK)/image/boxes.txt -rd png=$(LINK_IMAGE) -rd width=800

# Layout picture of the routed partition
LINK_ROUTE_IMAGE ?= $(LINK_WORK)/image/eqm_link_route.png
LINK_ROUTE_LAYERS ?= M2,M3,M4,M5,M6
.PHONY: link-image-route
link-image-route: $(LINK_RESULTS)/6_final.gds
	@mkdir -p $(dir $(LINK_ROUTE_IMAGE))
	taskset -c $(LINK_CPUS) klayout -zz -r $(FLOW_ROOT)/flow/common/gds_png.py \
	  -rd gds=$< -rd png=$(LINK_ROUTE_IMAGE) -rd width=640 -rd layers=$(LINK_ROUTE_LAYERS)

# Hand-off views
# Each timing view is written in a session that loads its own corner alone,
# so that no view takes another corner's clock to output. ASAP7 has one set
# of extraction rules, so the three SPEF files hold the same extraction.
LINK_VIEWS = $(LINK_WORK)/views
LINK_VIEW_CORNERS = SS:slow TT:typical FF:fast
LINK_ABSTRACT_DB ?= $(LINK_RESULTS)/6_final.odb
.PHONY: link-views link-abstract
link-abstract:
	@mkdir -p $(LINK_VIEWS)
	VIEW_DB=$(LINK_ABSTRACT_DB) VIEW_LEF=$(LINK_VIEWS)/eqm_link.lef \
	  $(LINK_OPENROAD) $(FLOW_ROOT)/flow/eqm_link/abstract.tcl

link-views: $(LINK_RESULTS)/6_final.gds
	@echo "link: hand-off views in $(LINK_VIEWS)"
	@mkdir -p $(LINK_VIEWS)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk link-abstract \
	  LINK_WORK=$(LINK_WORK) LINK_ABSTRACT_DB=$(LINK_RESULTS)/6_final.odb
	cp $(LINK_RESULTS)/6_final.gds $(LINK_VIEWS)/eqm_link.gds
	cp $(LINK_RESULTS)/6_final.v $(LINK_VIEWS)/eqm_link.v
	@for pair in $(LINK_VIEW_CORNERS); do \
	  label=$${pair%%:*}; corner=$${pair##*:}; \
	  echo "link: timing view $$label"; \
	  cp $(LINK_RESULTS)/6_final.spef $(LINK_VIEWS)/eqm_link_$$label.spef; \
	  sdc=; if [ $$label = SS ]; then sdc=$(LINK_VIEWS)/eqm_link.sdc; fi; \
	  VIEW_CORNER=$$corner VIEW_LABEL=$$label VIEW_DB=$(LINK_RESULTS)/6_final.odb VIEW_SDC=$$sdc \
	    VIEW_SPEF=$(LINK_RESULTS)/6_final.spef VIEW_DIR=$(LINK_VIEWS) \
	    $(LINK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eqm_link/timing_view.tcl \
	    RUN_LOG_NAME_STEM=view_$$label || exit 1; \
	  test -s $(LINK_VIEWS)/eqm_link_$$label.lib || exit 1; \
	done
	@ls -l $(LINK_VIEWS)
	@echo "link: views done"
