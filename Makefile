# ------------------------------------------------------------------
# Makefile  synthesis, layout and hand-off views of rovuma_bse
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
# Pinned, so that a layout run repeats exactly
override THREADS := 8
# Six lanes build the engine rovuma_bse, signed off as the 160 MHz and the
# 144 MHz part; seven lanes build the derivative rovuma_bse_448, the same
# RTL under its own cell name (the define ROVUMA_BSE_448), in a build
# folder of its own
LANES        ?= 6
DERIVATIVE_BUILD := build/flow448

# The outline is fixed at RTL freeze; trial lane counts build beside the
# main flow on an outline of their own measured area
ifeq ($(LANES),6)
TOP           := rovuma_bse
RTL_DEFINES   :=
OUTLINE_BASIS ?= frozen
B             ?= build/flow
else ifeq ($(LANES),7)
TOP           := rovuma_bse_448
RTL_DEFINES   := ROVUMA_BSE_448
OUTLINE_BASIS ?= frozen
B             ?= $(DERIVATIVE_BUILD)
else
TOP           := rovuma_bse
RTL_DEFINES   :=
OUTLINE_BASIS ?= measured
B             ?= build/flow/lanes_$(LANES)
endif

include tools/tools.mk

.DEFAULT_GOAL := finish

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT      ?= /opt/pdk
SRAM          := RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(PLATFORM_DIR)/lef/$(SRAM).lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The kit's own SRAM models: the platform's copies give the read data's
# capacitance limit in farads where the unit is pF
SRAM_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_LIB_SLOW := $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST := $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(PLATFORM_DIR)/gds/$(SRAM).gds
KLAYOUT_TECH  := $(PLATFORM_DIR)/sg13g2.lyt
# Extraction rules of the kit (nominal; each corner scales them in the flow)
RC_RULES      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cells that synthesis must not pick: flops without a scan twin, latches
# (the lockup latch is placed by the scan stitch), tristates and gates that
# the RTL instantiates itself
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
                  sg13g2_fill* sg13g2_decap*

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# The layout is built for the 160 MHz part and signed off at both periods
PART      ?= 160
FUNC_SDC  ?= constraints/func_$(PART).sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SDC  ?= constraints/flow.sdc
SYNTH_SDC ?= $(FUNC_SDC)
NETLIST   := $(B)/synth/$(TOP).v

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW CELL_LIB_FAST \
       SRAM_LIB_SLOW SRAM_LIB_FAST FLOW_SDC OUTLINE_BASIS RC_RULES
export DESIGN_TOP       := $(TOP)
export SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
export FLOW_BUILD       := $(abspath $(B))
export SYNTH_DIR        := $(abspath $(B))/synth
export SYNTH_PARAMETERS := LANES=$(LANES)
export SYNTH_DEFINES    := $(RTL_DEFINES)
export DONT_USE_CELLS
export RTL_FILES SYNTH_SDC

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stage runs again when the hash of its inputs changes, never for a date:
# the stamp is rewritten only when its content differs.
FORCE:
.PHONY: FORCE

# A check that fails leaves no report that make would take as built
.DELETE_ON_ERROR:

# $(call stamp_rule,STAGE,INPUT FILES,WORDS)
define stamp_rule
$(B)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT_FILES   := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)
# Both parts' SDC files read the shared body
SDC_BODY    := constraints/func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/settings/kit.tcl $(KIT_FILES) $(SDC_BODY)
S           := flow/settings

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
$(eval $(call stamp_rule,1_synth,$(RTL_FILES) $(SYNTH_SDC) $(SDC_BODY) tools/synth.tcl $(SIGNOFF_SDC_HELPER) $(KIT_FILES),$(LANES) $(TOP) $(DONT_USE_CELLS) $(TOOL_VERSIONS)))

$(NETLIST): $(B)/stamps/1_synth.sum
	@mkdir -p $(@D) $(B)/logs
	$(call run_synthesis,$(B)/logs/1_synth.log)

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------
# The netlist is hashed itself, since synthesis gives the same netlist for the
# same inputs; later stages hash the stamp of the stage before.
# $(call layout_stage,STAGE,SCRIPT,INPUT,UPSTREAM,MORE FILES,ENVIRONMENT)
define layout_stage
$(eval $(call stamp_rule,$(1),$(2) $(5) $(FLOW_COMMON) $(FLOW_SDC) $(FUNC_SDC) $(4),$(6) $(TOOL_VERSIONS)))
$(B)/$(1).odb: $(B)/stamps/$(1).sum $(3)
	@mkdir -p $(B)/logs $(B)/reports
	STAGE_INPUT=$(abspath $(3)) $(6) $$(call run_layout,$(2),$(B)/logs/$(1).log)
endef

# Signal pins: release 1.4.1's places, or the derivative's own list
PIN_PLACES := $(S)/pin_places$(if $(filter rovuma_bse_448,$(TOP)),_448).tcl
$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,$(NETLIST),$(NETLIST),flow/pins.tcl $(PIN_PLACES) $(S)/floorplan.tcl $(S)/scan.tcl,OUTLINE_BASIS=$(OUTLINE_BASIS)))
$(eval $(call layout_stage,2_2_scan,flow/scan_replace.tcl,$(B)/2_1_floorplan.odb,$(B)/stamps/2_1_floorplan.sum,$(S)/scan.tcl))
$(eval $(call layout_stage,2_3_pdn,flow/pdn.tcl,$(B)/2_2_scan.odb,$(B)/stamps/2_2_scan.sum,$(S)/pdn.tcl))
$(eval $(call layout_stage,3_1_place_scan,flow/place.tcl,$(B)/2_3_pdn.odb,$(B)/stamps/2_3_pdn.sum,$(S)/place.tcl,PLACE_STEP=initial))
$(eval $(call layout_stage,3_2_stitch,flow/scan_stitch.tcl,$(B)/3_1_place_scan.odb,$(B)/stamps/3_1_place_scan.sum,$(S)/scan.tcl $(S)/floorplan.tcl))
$(eval $(call layout_stage,3_3_global,flow/place.tcl,$(B)/3_2_stitch.odb,$(B)/stamps/3_2_stitch.sum,flow/checks.tcl $(S)/place.tcl $(S)/floorplan.tcl,PLACE_STEP=global))
$(eval $(call layout_stage,3_3_spares,flow/spares.tcl,$(B)/3_3_global.odb,$(B)/stamps/3_3_global.sum,$(S)/spares.tcl))
$(eval $(call layout_stage,3_4_place,flow/place.tcl,$(B)/3_3_spares.odb,$(B)/stamps/3_3_spares.sum,flow/checks.tcl $(S)/place.tcl $(S)/floorplan.tcl,PLACE_STEP=detail))
$(eval $(call layout_stage,4_cts,flow/cts.tcl,$(B)/3_4_place.odb,$(B)/stamps/3_4_place.sum,flow/clock_tree.tcl $(S)/cts.tcl $(S)/place.tcl))
$(eval $(call layout_stage,5_1_global_route,flow/route.tcl,$(B)/4_cts.odb,$(B)/stamps/4_cts.sum,$(S)/route.tcl $(S)/place.tcl,ROUTE_STEP=global))
$(eval $(call layout_stage,5_2_route,flow/route.tcl,$(B)/5_1_global_route.odb,$(B)/stamps/5_1_global_route.sum,$(S)/route.tcl $(S)/place.tcl,ROUTE_STEP=detail))
# Two rounds of repair on the routed database, each on a fresh extraction:
# the first round's new wires are timed on their global routes until the
# second extracts them
$(eval $(call layout_stage,5_3_eco,flow/eco.tcl,$(B)/5_2_route.odb,$(B)/stamps/5_2_route.sum,$(S)/route.tcl $(S)/place.tcl flow/extract.tcl,ECO_STAGE=5_3_eco SPEF_DIR=$(abspath $(B))/parasitics SPEF_NAME=5_2_route))
$(B)/5_3_eco.odb: | $(B)/parasitics/5_2_route_rcmax.spef
$(eval $(call layout_stage,5_4_eco,flow/eco.tcl,$(B)/5_3_eco.odb,$(B)/stamps/5_3_eco.sum,$(S)/route.tcl $(S)/place.tcl flow/extract.tcl,ECO_STAGE=5_4_eco SPEF_DIR=$(abspath $(B))/parasitics SPEF_NAME=5_3_eco))
$(B)/5_4_eco.odb: | $(B)/parasitics/5_3_eco_rcmax.spef
$(eval $(call layout_stage,6_1_fill,flow/finish.tcl,$(B)/5_4_eco.odb,$(B)/stamps/5_4_eco.sum,$(S)/finish.tcl $(S)/spares.tcl))

# ------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------
# Extracted at each corner's RC in OpenROAD itself, as the sign-off command
# does: the layout tool's own extraction read 5 to 9% more capacitance on
# short and clock nets from the same rules (runs/correlation_c1.rst)
EXTRACT    := openroad -no_splash -no_init -threads 1 -exit
ROUTED_LEF  = LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)"

$(B)/parasitics/%_rcmax.spef: $(B)/%.odb flow/extract.tcl flow/settings/route.tcl
	@mkdir -p $(@D) $(B)/logs
	$(ROUTED_LEF) ROUTED_DEF=$(B)/$*.def SPEF_DIR=$(@D) SPEF_NAME=$* \
	    $(EXTRACT) flow/extract.tcl > $(B)/logs/extract_$*.log 2>&1 || { tail -20 $(B)/logs/extract_$*.log; exit 1; }
$(B)/parasitics/%_rcmin.spef $(B)/parasitics/%_rcnom.spef: $(B)/parasitics/%_rcmax.spef ;

# Timing of the repaired route on its own extraction
$(B)/reports/5_4_eco.rpt: $(B)/parasitics/5_4_eco_rcmax.spef flow/report.tcl
	STAGE_INPUT=$(abspath $(B)/5_4_eco.odb) SPEF_DIR=$(abspath $(B))/parasitics SPEF_NAME=5_4_eco \
	    $(call run_layout,flow/report.tcl,$(B)/logs/5_4_eco_report.log)

# GDS merge
$(eval $(call stamp_rule,6_2_gds,flow/merge_gds.py $(B)/stamps/6_1_fill.sum,$(TOOL_VERSIONS)))
$(B)/final/$(TOP).gds: $(B)/stamps/6_2_gds.sum $(B)/6_1_fill.odb
	@mkdir -p $(@D)
	klayout -zz -rd def_file=$(B)/final/$(TOP).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -r flow/merge_gds.py > $(B)/logs/6_2_gds.log 2>&1

# ------------------------------------------------------------------
# Hand-off views, each in a session of its own
# ------------------------------------------------------------------
V         := $(B)/views
FINAL_ODB := $(B)/6_1_fill.odb
# The derivative is one part, at 160 MHz
VIEWS     := lef lib_slow lib_fast netlist sdc_func_160 $(if $(RTL_DEFINES),,sdc_func_144) sdc_shift

# $(call view_rule,VIEW)
define view_rule
$(eval $(call stamp_rule,7_$(1),flow/views.tcl $(FLOW_COMMON) $(wildcard constraints/func_*.sdc) $(SHIFT_SDC) $(B)/stamps/6_1_fill.sum,$(1) $(TOOL_VERSIONS)))
$(V)/$(1).done: $(B)/stamps/7_$(1).sum $(FINAL_ODB) $(V)/$(TOP)_rcmax.spef
	@mkdir -p $(B)/logs
	STAGE_INPUT=$(abspath $(FINAL_ODB)) VIEW=$(1) FUNC_SDC=$(abspath $(FUNC_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	    SPEF_DIR=$(abspath $(V)) SPEF_NAME=$(TOP) $$(call run_layout,flow/views.tcl,$(B)/logs/7_$(1).log)
endef
$(foreach view,$(VIEWS),$(eval $(call view_rule,$(view))))

# Parasitics and layout of the final block
$(V)/$(TOP)_rc%.spef: $(B)/parasitics/6_1_fill_rcmax.spef
	@mkdir -p $(@D)
	cp $(B)/parasitics/6_1_fill_rc$*.spef $@
$(V)/$(TOP).gds: $(B)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Insertion delay at every flop and SRAM clock pin, per corner
INSERTION_slow = CORNER=slow LIBERTY="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SPEF=$(V)/$(TOP)_rcmax.spef
INSERTION_fast = CORNER=fast LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" SPEF=$(V)/$(TOP)_rcmin.spef
$(V)/$(TOP)_insertion_%.rpt: $(V)/$(TOP)_rcmax.spef $(V)/$(TOP)_rcmin.spef scripts/clock_insertion.tcl $(FINAL_ODB)
	@mkdir -p $(B)/logs
	@$(call run_check,scripts/clock_insertion.tcl,$(B)/logs/insertion_$*.log,$(INSERTION_$*) \
	    ROUTED_DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) REPORT=$@)

VIEW_FILES := $(V)/$(TOP).gds $(V)/$(TOP)_rcmax.spef $(V)/$(TOP)_rcmin.spef $(V)/$(TOP)_scan.def \
              $(V)/$(TOP)_insertion_slow.rpt $(V)/$(TOP)_insertion_fast.rpt $(foreach view,$(VIEWS),$(V)/$(view).done)

# Scan chains as the stitched netlist holds them, lockup latches included
$(V)/$(TOP)_scan.def: $(B)/final/$(TOP).def $(B)/scan_chains.txt scripts/scan_def.py
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    --top $(TOP) --output $@

# Manifest of the views, with the commit and the run that built them
RUN ?= unnamed
$(V)/manifest.rst: $(VIEW_FILES) scripts/manifest.py
	python3 scripts/manifest.py --views $(V) --run "$(RUN)" --top $(TOP) --parts $(if $(RTL_DEFINES),160,160 144) \
	    --output $@

# Consistency of the views: pin names, edges and layers of the LEF, the
# netlist and the GDS, and each Liberty model against the block's timing
.PHONY: view-checks view-check-pins view-check-liberty-slow view-check-liberty-fast
LIBERTY_slow = CORNER=slow LIBERTY="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SPEF=$(V)/$(TOP)_rcmax.spef MODEL=$(V)/$(TOP)_slow.lib
LIBERTY_fast = CORNER=fast LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" SPEF=$(V)/$(TOP)_rcmin.spef MODEL=$(V)/$(TOP)_fast.lib

# The checks read the views as they stand, and build nothing
view-checks:
	@status=0; \
	for check in view-check-pins view-check-liberty-slow view-check-liberty-fast; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "view-checks: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

view-check-pins:
	@LEF=$(V)/$(TOP).lef NETLIST=$(V)/$(TOP).v GDS=$(V)/$(TOP).gds LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	    python3 scripts/check_pins.py

view-check-liberty-slow view-check-liberty-fast: view-check-liberty-%:
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,scripts/check_liberty.tcl,$(CHECK_DIR)/liberty_$*.log,$(LIBERTY_$*) \
	    DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) REPORT_DIR=$(CHECK_DIR)/liberty)

# The views against another release's (COMPARE_REFERENCE, a folder of its
# views, such as release 1.4.1's built at its own commit): LEF pins and
# obstructions must be equal, and every Liberty arc's change is listed
.PHONY: compare-views
compare-views:
	@test -n "$(COMPARE_REFERENCE)" || { echo "FAIL  compare-views  no COMPARE_REFERENCE folder given"; exit 1; }
	@mkdir -p $(B)/reports
	@python3 scripts/compare_views.py --reference $(COMPARE_REFERENCE) --views $(V) --top $(TOP) \
	    --report $(B)/reports/compare_views.rpt

# Worst slack at each lane's SRAM pins, per corner
.PHONY: sram-pins
sram-pins: $(B)/reports/sram_pins_slow.rpt $(B)/reports/sram_pins_fast.rpt
SRAM_PINS_slow = CORNER=slow LIBERTY="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SPEF=$(abspath $(V))/$(TOP)_rcmax.spef
SRAM_PINS_fast = CORNER=fast LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" SPEF=$(abspath $(V))/$(TOP)_rcmin.spef
$(B)/reports/sram_pins_%.rpt: $(V)/$(TOP)_rcmax.spef $(V)/$(TOP)_rcmin.spef scripts/sram_pin_slack.tcl
	$(SRAM_PINS_$*) LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" ROUTED_DEF=$(abspath $(FINAL_DEF)) SDC=$(abspath $(FUNC_SDC)) \
	    $(call run_layout,scripts/sram_pin_slack.tcl,$(B)/logs/sram_pins_$*.log)
	grep -E '^(corner|$*|FAIL) ' $(B)/logs/sram_pins_$*.log > $@

# Worst setup paths at the slow corner and hold paths at the fast one
.PHONY: paths
paths: $(B)/reports/paths.rpt
$(B)/reports/paths.rpt: $(FINAL_ODB) $(B)/parasitics/6_1_fill_rcmax.spef flow/paths.tcl
	STAGE_INPUT=$(abspath $(FINAL_ODB)) SPEF_DIR=$(abspath $(B))/parasitics SPEF_NAME=6_1_fill \
	    FUNC_SDC=$(abspath $(FUNC_SDC)) REPORT=$(abspath $@) $(call run_layout,flow/paths.tcl,$(B)/logs/paths.log)

# The same lists on a placed stage (PATH_STAGE), on placement estimates;
# past the tree with its clocks propagated
PATH_STAGE ?= 3_4_place
PATH_COUNT ?= 100
.PHONY: paths-placed
paths-placed: $(B)/$(PATH_STAGE).odb flow/paths.tcl
	@mkdir -p $(B)/reports
	STAGE_INPUT=$(abspath $<) FUNC_SDC=$(abspath $(FUNC_SDC)) PATH_COUNT=$(PATH_COUNT) SUMMARY_COUNT=5000 SUMMARY_MARGIN=0.1 \
	    $(if $(filter 4_cts,$(PATH_STAGE)),CLOCK_TREE_BUILT=1) REPORT=$(abspath $(B))/reports/paths_$(PATH_STAGE).rpt \
	    $(call run_layout,flow/paths.tcl,$(B)/logs/paths_$(PATH_STAGE).log)

# Clock tree by level, cell and unit at one corner: a stage's database on
# placement parasitics, or the final layout on its extraction
.PHONY: clock-tree-report
TREE_STAGE ?= 6_1_fill
TREE_slow   = CORNER=slow LIBERTY="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SPEF=$(if $(filter 6_1_fill,$(TREE_STAGE)),$(abspath $(V))/$(TOP)_rcmax.spef)
TREE_fast   = CORNER=fast LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" SPEF=$(if $(filter 6_1_fill,$(TREE_STAGE)),$(abspath $(V))/$(TOP)_rcmin.spef)
clock-tree-report: $(B)/reports/clock_tree_$(TREE_STAGE)_slow.rpt $(B)/reports/clock_tree_$(TREE_STAGE)_fast.rpt \
                   $(B)/reports/clock_tree_$(TREE_STAGE).png
$(B)/reports/clock_tree_$(TREE_STAGE)_%.rpt: $(B)/$(TREE_STAGE).odb scripts/clock_tree_report.tcl
	$(TREE_$*) STAGE_DB=$(abspath $<) SDC=$(abspath $(FUNC_SDC)) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl REPORT=$(abspath $@) \
	    SEGMENTS=$(abspath $(B))/reports/clock_tree_$(TREE_STAGE)_$*.segments \
	    $(call run_layout,scripts/clock_tree_report.tcl,$(B)/logs/clock_tree_$(TREE_STAGE)_$*.log)

# Picture of the tree over the floorplan
$(B)/reports/clock_tree_$(TREE_STAGE).png: $(B)/reports/clock_tree_$(TREE_STAGE)_slow.rpt scripts/clock_tree_picture.py
	klayout -zz -rd def_file=$(B)/$(TREE_STAGE).def -rd segments=$(B)/reports/clock_tree_$(TREE_STAGE)_slow.segments \
	    -rd lefs="$(SRAM_LEF)" -rd png=$@ -rd pixels=1000 -r scripts/clock_tree_picture.py

# ------------------------------------------------------------------
# Power estimate of a stage on the workload
# ------------------------------------------------------------------
# The stage's own netlist runs the bench's workload test at zero delay in
# Verilator, with the sign-off command's seed and options, so that the
# estimate sees the sign-off stimulus. Its activity is read back at the
# typical corner: with placement parasitics before routing, with the nominal
# extraction after it.
# The activity covers the [power] window of POWER_CONFIG. POWER_FROM_NS and
# POWER_TO_NS override a bound, with a time in ns or a figure that the bench
# prints, and POWER_CONFIG= without them gives the whole run. Each window
# wants a folder of its own (P).
POWER_STAGE   ?= 4_cts
POWER_PART    ?= $(PART)
POWER_CONFIG  ?= signoff/$(TOP)$(if $(RTL_DEFINES),,$(if $(filter 160,$(POWER_PART)),_160)).toml
# The bench runs at the part's clk_core period, as its SDC sets it
POWER_PERIOD   = $(shell sed -n 's/^set core_period_ns *//p' constraints/func_$(POWER_PART).sdc)
POWER_FROM_NS ?=
POWER_TO_NS   ?=
POWER_SEED    ?= 1
POWER_SCOPE   := rovuma_bse_tb/dut
P             ?= $(B)/power
CELL_LIB_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_TYP  := $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
POWER_ENV      = CELL_LIB_TYP=$(CELL_LIB_TYP) SRAM_LIB_TYP=$(SRAM_LIB_TYP) POWER_DIR=$(abspath $(P))
power_parasitics = $(if $(filter 5_2% 5_3% 5_4% 6_%,$(1)),$(abspath $(B))/parasitics/$(1)_rcnom.spef,placement)
ACTIVITY_FILES := scripts/workload_activity scripts/workload_activity.cpp tests/clock_gate_cell.v \
                  tb/bse_ref.sv tb/rovuma_bse_tb.sv
# The activity script is a source, not a program built from the C++ file
# beside it, whatever their dates in a checkout
scripts/workload_activity: ;

.PHONY: power-estimate
.PRECIOUS: $(P)/%.v $(P)/%.saif $(P)/%.tsv
power-estimate: $(P)/$(POWER_STAGE)_breakdown.rpt
	@cat $<

$(P)/%.v: $(B)/%.odb flow/power.tcl
	@mkdir -p $(@D) $(B)/logs
	STAGE_INPUT=$(abspath $<) POWER_STEP=netlist $(POWER_ENV) $(call run_layout,flow/power.tcl,$(B)/logs/power_netlist_$*.log)

# Window and seed, rewritten only when they change
$(P)/activity.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(POWER_CONFIG) $(POWER_FROM_NS) $(POWER_TO_NS) $(POWER_SEED) $(POWER_PERIOD)'; cat $(POWER_CONFIG) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(P)/%.saif: $(P)/%.v $(CELL_MODELS) $(ACTIVITY_FILES) $(P)/activity.sum
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(abspath tests/clock_gate_cell.v) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(abspath $<) $(abspath tb/bse_ref.sv) $(abspath tb/rovuma_bse_tb.sv) > $(P)/$*.files
	scripts/workload_activity --config "$(POWER_CONFIG)" --from-ns "$(POWER_FROM_NS)" --to-ns "$(POWER_TO_NS)" \
	    --seed $(POWER_SEED) --scope $(POWER_SCOPE) --work $(P)/$*_bench $(P)/$*.files rovuma_bse_tb $@ \
	    $(P)/$*_workload.log +test=workload +period_ns=$(POWER_PERIOD)

# Fails when the SAIF annotates fewer than 95% of the pins
$(P)/%.tsv: $(P)/%.saif $(B)/%.odb flow/power.tcl
	@mkdir -p $(B)/logs
	$(call run_check,flow/power.tcl,$(B)/logs/power_$*.log,STAGE_INPUT=$(abspath $(B)/$*.odb) POWER_STEP=report \
	    POWER_PARASITICS=$(call power_parasitics,$*) SAIF_SCOPE=$(POWER_SCOPE) $(POWER_ENV))

$(foreach stage,5_2_route 5_3_eco 5_4_eco 6_1_fill,$(eval $(P)/$(stage).tsv: $(B)/parasitics/$(stage)_rcnom.spef))

$(P)/%_breakdown.rpt: $(P)/%.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --power $< --netlist $(P)/$*.v --liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) \
	    --title "power estimate of stage $* at typical, test=workload" --output $@

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
$(B)/%.png: $(B)/%.odb flow/picture.py
	klayout -zz -rd def_file=$(B)/$*.def -rd png=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	    -r flow/picture.py > $(B)/logs/picture_$*.log 2>&1

# Routed block for the README
$(B)/final/$(TOP).png: $(B)/final/$(TOP).gds flow/picture.py
	klayout -zz -rd def_file=$(B)/final/$(TOP).def -rd png=$@ -rd pixels=1000 \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -r flow/picture.py > $(B)/logs/picture_final.log 2>&1

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
.PHONY: synth floorplan place cts route finish views ci-flow pictures clean-flow
synth:     $(NETLIST)
floorplan: $(B)/2_3_pdn.odb
place:     $(B)/3_4_place.odb
cts:       $(B)/4_cts.odb
route:     $(B)/5_4_eco.odb $(B)/reports/5_4_eco.rpt
finish:    $(B)/final/$(TOP).gds $(B)/final/$(TOP).png
views:     $(VIEW_FILES) $(V)/manifest.rst
# Through global placement and its legalization, so that the floorplan
# check sees legal cell positions
ci-flow:   $(B)/3_4_place.odb
	$(call check_unmatched,$(B)/logs/3_3_global.log)
	$(call check_unmatched,$(B)/logs/3_4_place.log)
pictures:  $(B)/3_4_place.png $(B)/final/$(TOP).png

# The flow's figures of the final layout, with the flow's corner parasitics
# and with the nominal extraction that it used before, for comparison with
# the sign-off command's on the same layout
.PHONY: correlation
correlation: $(B)/reports/correlation_corner.rpt $(B)/reports/correlation_nominal.rpt
$(B)/reports/correlation_%.rpt: $(B)/6_1_fill.odb $(B)/parasitics/6_1_fill_rcmax.spef flow/correlation.tcl
	STAGE_INPUT=$(abspath $(B)/6_1_fill.odb) PARASITICS=$* REPORT=$(abspath $@) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	    SPEF_DIR=$(abspath $(B))/parasitics SPEF_NAME=6_1_fill \
	    $(call run_layout,flow/correlation.tcl,$(B)/logs/correlation_$*.log)

clean-flow:
	rm -rf $(B)

# ------------------------------------------------------------------
# CI and sign-off
# ------------------------------------------------------------------
# Both six-lane parts are signed off on the one layout, which is built for
# the 160 MHz part; CI judges that part. The derivative is its own level.
ifeq ($(TOP),rovuma_bse_448)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_PARTS  := signoff/$(TOP).toml
else
SIGNOFF_CONFIG := signoff/$(TOP)_160.toml
SIGNOFF_PARTS  := signoff/$(TOP)_160.toml signoff/$(TOP).toml
endif
SIGNOFF_CORES  ?= 4
# --record after a change that moves the recorded figures
SIGNOFF_FLAGS  ?=
CI_CHECKS      ?= lock,design,bench,coverage,mutants
CI_DIR         ?= $(B)/ci
CHECK_DIR      ?= $(B)/checks

# The last stage of the CI flow, and the final layout
PLACED         := $(B)/3_4_place
FLOORPLAN_DEF  := $(B)/2_3_pdn.def
FINAL_DEF      := $(B)/final/$(TOP).def
FINAL_NETLIST  := $(B)/final/$(TOP).v
SCAN_CHAINS    := $(B)/scan_chains.txt

.PHONY: ci ci-signoff ci-equivalence signoff-early ci-floorplan signoff checks model model-rates

# One CI step and its wall time: $(call ci_step,TARGET)
ci_step = ( begin=$$(date +%s); \
            if $(MAKE) --no-print-directory $(1); then \
                echo "ci: $(1) passed in $$(( $$(date +%s) - begin )) s"; \
            else \
                echo "ci: $(1) FAILED after $$(( $$(date +%s) - begin )) s"; exit 1; \
            fi )

# Every step runs that can, and any failure fails the target. The sign-off
# command's checks of both levels run beside the flows, which the last
# three steps of each level need.
ci:
	@mkdir -p $(B) $(DERIVATIVE_BUILD); begin=$$(date +%s); status=0; \
	( $(call ci_step,ci-signoff) ) > $(CI_DIR).signoff.out 2>&1 & signoff_job=$$!; \
	( $(call ci_step,LANES=7 ci-signoff) ) > $(DERIVATIVE_BUILD)/ci.signoff.out 2>&1 & derivative_job=$$!; \
	$(call ci_step,check-sequencer) || status=1; \
	$(call ci_step,check-ambient-reset) || status=1; \
	$(call ci_step,LANES=7 check-ambient-reset) || status=1; \
	$(call ci_step,check-host-reset) || status=1; \
	$(call ci_step,LANES=7 check-host-reset) || status=1; \
	$(call ci_step,check-abort-spread) || status=1; \
	$(call ci_step,ci-level) || status=1; \
	$(call ci_step,LANES=7 ci-level) || status=1; \
	wait $$signoff_job || status=1; \
	wait $$derivative_job || status=1; \
	cat $(CI_DIR).signoff.out $(DERIVATIVE_BUILD)/ci.signoff.out; \
	echo "ci: $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - begin )) s"; \
	exit $$status

# The flow of one level through placement, and the checks on it
.PHONY: ci-level
ci-level:
	@status=0; \
	if $(call ci_step,ci-flow); then \
	    $(call ci_step,ci-equivalence) || status=1; \
	    $(call ci_step,signoff-early) || status=1; \
	    $(call ci_step,ci-floorplan) || status=1; \
	else \
	    status=1; \
	    echo "ci: ci-equivalence, signoff-early and ci-floorplan of $(TOP) not run, since ci-flow failed"; \
	fi; \
	exit $$status

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(CI_DIR)/signoff

# Scan held off, both clocks free
ci-equivalence: $(PLACED).odb
	@$(call prove_equivalence,$(PLACED).odb,$(CI_DIR)/equivalence)

signoff-early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED).def --out $(CI_DIR)/early

ci-floorplan: $(PLACED).odb
	@mkdir -p $(CI_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(CI_DIR)/check_floorplan.log,PLACED_DEF=$(PLACED).def FLOORPLAN_DEF=$(FLOORPLAN_DEF))

# Both layouts, the engine's and the derivative's, and every part of each.
# The two layouts build side by side, each on its pinned threads, and the
# sign-off runs follow one at a time.
.PHONY: signoff-level
signoff:
	@mkdir -p build/logs; status=0; \
	$(MAKE) --no-print-directory LANES=6 finish views > build/logs/layout_engine.log 2>&1 & engine_job=$$!; \
	$(MAKE) --no-print-directory LANES=7 finish views > build/logs/layout_derivative.log 2>&1 & derivative_job=$$!; \
	wait $$engine_job || status=1; \
	wait $$derivative_job || status=1; \
	cat build/logs/layout_engine.log build/logs/layout_derivative.log; \
	$(MAKE) --no-print-directory LANES=6 signoff-level || status=1; \
	$(MAKE) --no-print-directory LANES=7 signoff-level || status=1; \
	echo "signoff, both layouts: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Past the GDS every part runs, so that one run lists all that fails. Each
# part's configuration reads the same layout at its own period.
signoff-level:
	$(MAKE) --no-print-directory finish
	@status=0; \
	$(MAKE) --no-print-directory -k views || status=1; \
	for config in $(SIGNOFF_PARTS); do \
	    signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D synthesis=$(NETLIST) -D layout=$(B)/final || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# ------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------
# No check names a built file as a prerequisite, so that a check on a
# damaged copy reads that copy and never rebuilds the flow
OWN_CHECKS := check-scan-shift check-reset check-insertion-slow check-insertion-fast check-floorplan-final

SIMULATION_INPUTS = SIMULATE=$(SIMULATE) CELL_MODELS=$(CELL_MODELS) SRAM_MODEL="$(SRAM_MODEL)" DEFINES="$(RTL_DEFINES)"

.PHONY: $(OWN_CHECKS)

# Every check runs, so that one run lists all that fails
checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "checks: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

check-scan-shift: $(CELL_MODELS)
	@$(SIMULATION_INPUTS) NETLIST=$(abspath $(FINAL_NETLIST)) SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) \
	    WORK_DIR=$(abspath $(CHECK_DIR))/scan_shift scripts/scan_shift_sim

check-reset: $(CELL_MODELS)
	@$(SIMULATION_INPUTS) NETLIST=$(abspath $(FINAL_NETLIST)) WORK_DIR=$(abspath $(CHECK_DIR))/reset_xcheck \
	    scripts/reset_xcheck

# Sequencer unit test of the overrun flag at a saturated count, a state that
# the ports cannot tell apart. It reads the RTL, so it runs from a checkout.
.PHONY: check-sequencer
check-sequencer:
	@work=$(abspath $(CHECK_DIR))/sequencer; mkdir -p $$work; rm -f $$work/sequencer.log; \
	printf '%s\n' $(addprefix $(CURDIR)/,tests/sequencer_overrun_tb.sv tests/clock_gate_cell.v \
	    rtl/bse_clock_gate.v rtl/bse_sequencer.v) > $$work/files.f; \
	status=0; $(SIMULATE) $$work/files.f sequencer_overrun_tb > $$work/sequencer.log 2>&1 || status=$$?; \
	result=$$(grep -oE 'SEQUENCER (PASS|FAIL).*' $$work/sequencer.log | tail -1 || true); \
	if [ $$status -eq 0 ] && [ "$$result" = 'SEQUENCER PASS' ]; then \
	    echo "PASS  check-sequencer  $$(grep -E '^[0-9]+ checks' $$work/sequencer.log)"; \
	else \
	    grep 'SEQUENCER FAIL' $$work/sequencer.log || tail -20 $$work/sequencer.log || true; \
	    echo "FAIL  check-sequencer  no SEQUENCER PASS line, simulation exited $$status; see $$work/sequencer.log"; exit 1; \
	fi

# AMBIENT write with a fabric reset whose link reset falls on the write's
# cycle or on the lanes' load after it: readback and the lane copies must
# agree. The copies have no port, so it reads the RTL from a checkout;
# LANES=7 runs the derivative.
.PHONY: check-ambient-reset
check-ambient-reset:
	@work=$(abspath $(CHECK_DIR))/ambient_reset; mkdir -p $$work; rm -f $$work/ambient_reset.log; \
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(addprefix $(CURDIR)/,tests/ambient_reset_tb.sv \
	    tests/clock_gate_cell.v $(RTL_FILES)) $(SRAM_MODEL) > $$work/files.f; \
	status=0; $(SIMULATE) $$work/files.f ambient_reset_tb > $$work/ambient_reset.log 2>&1 || status=$$?; \
	result=$$(grep -oE 'AMBIENT RESET (PASS|FAIL).*' $$work/ambient_reset.log | tail -1 || true); \
	if [ $$status -eq 0 ] && [ "$$result" = 'AMBIENT RESET PASS' ]; then \
	    echo "PASS  check-ambient-reset  $$(grep -E '^[0-9]+ checks' $$work/ambient_reset.log)"; \
	else \
	    grep 'AMBIENT RESET FAIL' $$work/ambient_reset.log || tail -20 $$work/ambient_reset.log || true; \
	    echo "FAIL  check-ambient-reset  no AMBIENT RESET PASS line, simulation exited $$status; see $$work/ambient_reset.log"; exit 1; \
	fi

# Each reset alone and both overlapping in either order, falls swept over a
# clk_fab cycle and the clk_core phase at both core periods, with a beat
# offered at every edge: no transfer while a reset of the path to the
# parser is asserted, lost and answered packets, and the ABORT rule. It
# reads the design's reset nets, so it runs from a checkout; LANES=7 runs
# the derivative.
.PHONY: check-host-reset
check-host-reset:
	@work=$(abspath $(CHECK_DIR))/host_reset; mkdir -p $$work; rm -f $$work/host_reset.log; \
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(addprefix $(CURDIR)/,tests/host_reset_tb.sv \
	    tests/clock_gate_cell.v $(RTL_FILES)) $(SRAM_MODEL) > $$work/files.f; \
	status=0; $(SIMULATE) $$work/files.f host_reset_tb > $$work/host_reset.log 2>&1 || status=$$?; \
	result=$$(grep -oE 'HOST RESET (PASS|FAIL).*' $$work/host_reset.log | tail -1 || true); \
	if [ $$status -eq 0 ] && [ "$$result" = 'HOST RESET PASS' ]; then \
	    echo "PASS  check-host-reset  $$(grep -E '^[0-9]+ checks' $$work/host_reset.log)"; \
	else \
	    grep 'HOST RESET FAIL' $$work/host_reset.log || tail -20 $$work/host_reset.log || true; \
	    echo "FAIL  check-host-reset  no HOST RESET PASS line, simulation exited $$status; see $$work/host_reset.log"; exit 1; \
	fi

# Host link alone, with the core reset's clears or its data loads 0.3 ns
# behind the other branch across the edge that loads a response beat:
# every response ends with tlast or one ABORT. The branches are forced on
# the link's own nets, so it reads the RTL from a checkout.
.PHONY: check-abort-spread
check-abort-spread:
	@work=$(abspath $(CHECK_DIR))/abort_spread; mkdir -p $$work; rm -f $$work/abort_spread.log; \
	printf '%s\n' $(addprefix $(CURDIR)/,tests/abort_spread_tb.sv tests/clock_gate_cell.v rtl/bse_async_fifo.v \
	    rtl/bse_clock_gate.v rtl/bse_core_reset.v rtl/bse_host_link.v rtl/bse_reset_sync.v rtl/bse_sync.v) > $$work/files.f; \
	status=0; $(SIMULATE) $$work/files.f abort_spread_tb > $$work/abort_spread.log 2>&1 || status=$$?; \
	result=$$(grep -oE 'ABORT SPREAD (PASS|FAIL).*' $$work/abort_spread.log | tail -1 || true); \
	if [ $$status -eq 0 ] && [ "$$result" = 'ABORT SPREAD PASS' ]; then \
	    echo "PASS  check-abort-spread  $$(grep -E '^[0-9]+ checks' $$work/abort_spread.log)"; \
	else \
	    grep 'ABORT SPREAD FAIL' $$work/abort_spread.log || tail -20 $$work/abort_spread.log || true; \
	    echo "FAIL  check-abort-spread  no ABORT SPREAD PASS line, simulation exited $$status; see $$work/abort_spread.log"; exit 1; \
	fi

check-insertion-slow check-insertion-fast: check-insertion-%:
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,scripts/clock_insertion.tcl,$(CHECK_DIR)/clock_insertion_$*.log,$(INSERTION_$*) \
	    ROUTED_DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) REPORT=$(CHECK_DIR)/clock_insertion/insertion_$*.rpt)

check-floorplan-final:
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,scripts/check_floorplan.tcl,$(CHECK_DIR)/check_floorplan.log, \
	    PLACED_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(abspath $(SCAN_CHAINS)))

# Reference model, outside CI
model:
	python3 -m unittest discover -s model -p 'test_*.py'
	$(MAKE) --no-print-directory model-rates

model-rates:
	python3 model/check_rates.py
