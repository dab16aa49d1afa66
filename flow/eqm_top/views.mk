# eqm_top hand-off views

# Each timing view is written in a session that loads its own corner alone:
# the kit's libraries of that corner (WC slow, TC typical, BC fast) and the
# partition's view of it. ASAP7 has one set of extraction rules, so one SPEF
# serves every corner.
TOP_VIEWS = $(TOP_WORK)/views
TOP_LINK_TYPICAL_LIB ?= $(wildcard $(TOP_LINK_VIEWS)/eqm_link_TT.lib)
TOP_VIEW_CORNERS = SS:WC:$(TOP_LINK_SLOW_LIB) TT:TC:$(TOP_LINK_TYPICAL_LIB) FF:BC:$(TOP_LINK_FAST_LIB)
TOP_VIEW_FILES = eqm_top.lef eqm_top.gds eqm_top.v eqm_top.spef eqm_top_func.sdc eqm_top_shift.sdc \
  eqm_top_SS.lib eqm_top_TT.lib eqm_top_FF.lib

.PHONY: top-views-build
top-views-build: $(TOP_RESULTS)/6_final.gds
	@echo "top: hand-off views in $(TOP_VIEWS)"
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@rm -f $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES))
	VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_LEF=$(TOP_VIEWS)/eqm_top.lef \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/abstract.tcl > $(TOP_LOGS)/view_abstract.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/view_abstract.log; exit 1; }
	@grep -h "^abstract:" $(TOP_LOGS)/view_abstract.log
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/eqm_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/eqm_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/eqm_top.spef
	@for corner in $(TOP_VIEW_CORNERS); do \
	  label=$${corner%%:*}; rest=$${corner#*:}; kit=$${rest%%:*}; link=$${rest#*:}; \
	  modes=; if [ $$label = SS ]; then modes="func shift"; fi; \
	  echo "top: timing view $$label"; \
	  VIEW_CORNER=$$label VIEW_KIT_CORNER=$$kit VIEW_LINK_LIB=$$link VIEW_MODES="$$modes" \
	    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_DIR=$(TOP_VIEWS) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/timing_view.tcl RUN_LOG_NAME_STEM=view_$$label > /dev/null \
	    || { tail -20 $(TOP_LOGS)/view_$$label.log; exit 1; }; \
	  grep -h "^Timing view .* written\|^Constraints of mode" $(TOP_LOGS)/view_$$label.log; \
	done
	@for file in $(TOP_VIEW_FILES); do \
	  test -s $(TOP_VIEWS)/$$file || { echo "top: view $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(TOP_VIEWS)
	@echo "top: views done"
