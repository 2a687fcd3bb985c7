# ------------------------------------------------------------------
# views.mk  hand-off views of the fix, from its routed database
# ------------------------------------------------------------------

# The main flow's view step writes the fix's LEF, Liberty, netlists and
# constraints from the fix's database, one view a session, with the fix's
# extraction. The step writes into the views folder of its build folder.
ECO_DATABASE    := $(E)/3_eco.odb
ECO_VIEW_DIR    := $(E)/views
ECO_FINAL_DEF   := $(E)/final/$(TOP).def
# The fix writes its own chain listing beside its database; a listing
# from elsewhere names the run that wrote it
ECO_SCAN_CHAINS     ?= $(E)/scan_chains.txt
ECO_SCAN_CHAINS_RUN ?= $(RUN)
# Release 1.3's views, which the fix's are compared with
ECO_REFERENCE   ?= $(V)

# The database is written in the same session as the fix's DEF
$(ECO_DATABASE): $(ECO_FINAL_DEF)

# Every view of the fix
ECO_VIEWS := $(foreach view,$(VIEWS),$(ECO_VIEW_DIR)/$(view).done) \
             $(ECO_VIEW_DIR)/$(TOP).gds $(ECO_VIEW_DIR)/$(TOP).def $(ECO_VIEW_DIR)/$(TOP)_scan.def \
             $(ECO_VIEW_DIR)/$(TOP)_rcmax.spef $(ECO_VIEW_DIR)/$(TOP)_rcmin.spef \
             $(ECO_VIEW_DIR)/$(TOP)_insertion_slow.rpt $(ECO_VIEW_DIR)/$(TOP)_insertion_fast.rpt

# ------------------------------------------------------------------
# Views of the view step
# ------------------------------------------------------------------
# The view checks read this folder in a make of their own with V set to
# it. The rules for its files are left out there, so that they do not
# override the main flow's rules for the same names.
ifneq ($(abspath $(V)),$(abspath $(ECO_VIEW_DIR)))

# $(call eco_view_rule,VIEW)
define eco_view_rule
$(eval $(call stamp_rule,eco_7_$(1),flow/views.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),$(1) $(TOOL_VERSIONS)))
$(ECO_VIEW_DIR)/$(1).done: $(B)/stamps/eco_7_$(1).sum $(ECO_DATABASE) $(ECO_VIEW_DIR)/$(TOP)_rcmax.spef $(ECO_VIEW_DIR)/$(TOP)_rcmin.spef
	@mkdir -p $(E)/logs
	FLOW_BUILD=$(abspath $(E)) STAGE_INPUT=$(abspath $(ECO_DATABASE)) VIEW=$(1) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	    SHIFT_SDC=$(abspath $(SHIFT_SDC)) SPEF_DIR=$(abspath $(ECO_VIEW_DIR)) SPEF_NAME=$(TOP) \
	    $$(call run_layout,flow/views.tcl,$(E)/logs/7_$(1).log)
endef
$(foreach view,$(VIEWS),$(eval $(call eco_view_rule,$(view))))

# Both timing views rewrite the same boundary constraints in the folder
$(ECO_VIEW_DIR)/lib_fast.done: | $(ECO_VIEW_DIR)/lib_slow.done

# ------------------------------------------------------------------
# Layout, parasitics, insertion delay and scan chains
# ------------------------------------------------------------------
$(ECO_VIEW_DIR)/$(TOP).gds $(ECO_VIEW_DIR)/$(TOP).def: $(ECO_VIEW_DIR)/%: $(E)/final/%
	@mkdir -p $(@D)
	cp $< $@

ECO_INSERTION_slow = CORNER=slow LIBERTY="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SPEF=$(ECO_VIEW_DIR)/$(TOP)_rcmax.spef
ECO_INSERTION_fast = CORNER=fast LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" SPEF=$(ECO_VIEW_DIR)/$(TOP)_rcmin.spef
$(ECO_VIEW_DIR)/$(TOP)_insertion_%.rpt: $(ECO_VIEW_DIR)/$(TOP)_rcmax.spef $(ECO_VIEW_DIR)/$(TOP)_rcmin.spef \
                                        scripts/clock_insertion.tcl $(ECO_FINAL_DEF)
	@mkdir -p $(E)/logs
	@$(call run_check,scripts/clock_insertion.tcl,$(E)/logs/insertion_$*.log,$(ECO_INSERTION_$*) \
	    ROUTED_DEF=$(ECO_FINAL_DEF) SDC=$(FUNC_SDC) REPORT=$@)

$(ECO_VIEW_DIR)/$(TOP)_scan.def: $(ECO_SCAN_CHAINS) $(ECO_FINAL_DEF) scripts/scan_def.py
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --chains $(ECO_SCAN_CHAINS) --netlist $(E)/final/$(TOP).v --def $(ECO_FINAL_DEF) \
	    --top $(TOP) --output $@

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------
# Each view names the file that it was written from: the database, the DEF
# written with it, or the chain listing
ECO_FROM_DATABASE := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP)_physical.v $(TOP)_func.sdc $(TOP)_shift.sdc
ECO_FROM_DEF      := $(TOP).gds $(TOP).def $(TOP)_rcmax.spef $(TOP)_rcmin.spef $(TOP)_insertion_slow.rpt $(TOP)_insertion_fast.rpt
$(ECO_VIEW_DIR)/manifest.rst: $(ECO_VIEWS) scripts/manifest.py
	python3 scripts/manifest.py --views $(ECO_VIEW_DIR) --run "$(RUN)" --output $@ \
	    --title "Hand-off views of $(TOP), fix $(ECO_NAME)" --extra $(TOP).def --extra $(TOP)_scan.def \
	    $(foreach view,$(ECO_FROM_DATABASE),--origin $(view) $(ECO_DATABASE) "$(RUN)") \
	    $(foreach view,$(ECO_FROM_DEF),--origin $(view) $(ECO_FINAL_DEF) "$(RUN)") \
	    --origin $(TOP)_scan.def $(ECO_SCAN_CHAINS) "$(ECO_SCAN_CHAINS_RUN)"

endif

eco-views: $(ECO_VIEWS) $(ECO_VIEW_DIR)/manifest.rst

# ------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------
# The fix's LEF must equal release 1.3's in pins and obstructions; the
# report lists every Liberty arc's change at both corners. Like the view
# checks, it reads the views as they stand.
eco-compare-views:
	@mkdir -p $(E)/reports
	@python3 scripts/compare_views.py --reference $(ECO_REFERENCE) --views $(ECO_VIEW_DIR) --top $(TOP) \
	    --report $(E)/reports/compare_views.rpt

eco-view-checks: $(ECO_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory view-checks V=$(ECO_VIEW_DIR) FINAL_DEF=$(ECO_FINAL_DEF) CHECK_DIR=$(E)/checks || status=1; \
	$(MAKE) --no-print-directory eco-compare-views || status=1; \
	echo "eco-view-checks: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
.PHONY: eco-views eco-view-checks eco-compare-views
