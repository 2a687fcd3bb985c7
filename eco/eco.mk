# ------------------------------------------------------------------
# eco.mk  release 1.4, overrun flag by a metal-only fix
# ------------------------------------------------------------------

# The fix starts from the routed layout L4 that the main flow builds, and
# builds in a folder of its own
E            ?= build/eco
ECO_NAME     := eco2
ECO_PATCHES  := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES  := $(RTL_FILES) tb/bse_ref.sv tb/rovuma_bse_tb.sv model/bse_model.py model/test_model.py
ECO_START    := $(B)/6_1_fill
# Layers open to the fix's routes, and the masks that the fix may change
ECO_LAYERS   := Metal2-Metal3
ECO_MASKS    := Metal1 Via1 Metal2 Via2 Metal3
# Address bit 0 to its gates in spine_2: none, spare or copy (eco/connect.tcl)
ECO_ADDRESS_BUFFER ?= copy
ECO_ENV       = ECO_DIR=$(abspath $(E)) DESIGN_TOP=$(TOP)

.PHONY: eco eco-source eco-synth eco-signoff eco-equivalence eco-model

# ------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------
# rtl/, tb/ and model/ stay as released; the patches apply to copies
$(eval $(call stamp_rule,eco_source,$(ECO_PATCHES) $(ECO_SOURCES) design.json eco/design_json.py,$(ECO_NAME)))
$(E)/source/design.json: $(B)/stamps/eco_source.sum
	rm -rf $(E)/source && mkdir -p $(E)/source
	cp -r rtl tb model $(E)/source/
	for patch in $(ECO_PATCHES); do patch -d $(E)/source -p1 --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py --source design.json --prefix $(E)/source --output $@

ECO_RTL = $(patsubst rtl/%,$(E)/source/rtl/%,$(RTL_FILES))
$(eval $(call stamp_rule,eco_synth,$(B)/stamps/eco_source.sum $(SYNTH_SDC) tools/synth.tcl $(SIGNOFF_SDC_HELPER) $(KIT_FILES),$(LANES) $(DONT_USE_CELLS) $(TOOL_VERSIONS)))
$(E)/synth/$(TOP).v: $(B)/stamps/eco_synth.sum $(E)/source/design.json
	@mkdir -p $(@D) $(E)/logs
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(abspath $(E))/synth $(call run_synthesis,$(E)/logs/synth.log)

eco-source: $(E)/source/design.json
eco-synth:  $(E)/synth/$(TOP).v

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# Spare cells reconnected on L4's database, the dead parts of the touched
# nets cut, their new pins routed to their branch points with all other
# wiring held, and the new routes spliced in beside the kept wiring
$(eval $(call stamp_rule,eco_connect,eco/connect.tcl $(B)/stamps/6_1_fill.sum,$(ECO_ADDRESS_BUFFER) $(TOOL_VERSIONS)))
$(E)/1_connect.def: $(B)/stamps/eco_connect.sum $(ECO_START).odb
	@mkdir -p $(E)/logs $(E)/reports
	STAGE_INPUT=$(abspath $(ECO_START).odb) SPARE_LISTING=$(abspath $(B))/reports/spares.rpt \
	    SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) ECO_ADDRESS_BUFFER=$(ECO_ADDRESS_BUFFER) $(ECO_ENV) \
	    $(call run_layout,eco/connect.tcl,$(E)/logs/1_connect.log)
	@grep -h '^eco:' $(E)/logs/1_connect.log

$(E)/1_trim.def: $(E)/1_connect.def eco/trim.py
	python3 eco/trim.py --connected $< --pins $(E)/pins.txt --nets $(E)/touched_nets.txt --technology $(TECH_LEF) \
	    --output $@ --targets $(E)/targets.txt --report $(E)/reports/trim.rpt

$(eval $(call stamp_rule,eco_route,eco/route.tcl eco/trim.py $(B)/stamps/eco_connect.sum,$(ECO_LAYERS) $(TOOL_VERSIONS)))
$(E)/2_route.def: $(B)/stamps/eco_route.sum $(E)/1_trim.def
	ECO_LAYERS=$(ECO_LAYERS) $(ECO_ENV) $(call run_layout,eco/route.tcl,$(E)/logs/2_route.log)
	@grep -h '^eco:' $(E)/logs/2_route.log

# Listings that the connection and cut steps write beside their DEF
$(E)/pins.txt $(E)/touched_nets.txt $(E)/scan_chains.txt $(E)/connections.rpt: $(E)/1_connect.def ;
$(E)/targets.txt: $(E)/1_trim.def ;

$(E)/3_splice.def: $(E)/2_route.def eco/splice.py
	python3 eco/splice.py --connected $(E)/1_trim.def --routed $< --targets $(E)/targets.txt --output $@

$(E)/final/$(TOP).def: $(E)/3_splice.def eco/finish.tcl
	$(ECO_ENV) $(call run_layout,eco/finish.tcl,$(E)/logs/3_finish.log)

$(E)/final/$(TOP).gds: $(E)/final/$(TOP).def flow/merge_gds.py
	klayout -zz -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -r flow/merge_gds.py > $(E)/logs/4_gds.log 2>&1

$(E)/final/$(TOP).png: $(E)/final/$(TOP).gds flow/picture.py
	klayout -zz -rd def_file=$(E)/final/$(TOP).def -rd png=$@ -rd pixels=1000 \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -r flow/picture.py > $(E)/logs/picture.log 2>&1

eco: $(E)/final/$(TOP).gds $(E)/synth/$(TOP).v

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml

# Past the GDS every part runs, so that one run lists all that fails
eco-signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory -k eco-views eco-timing eco-pictures || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-view-checks || status=1; \
	echo "eco-signoff: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# The fixed layout against the patched RTL, scan held off
eco-equivalence: $(E)/final/$(TOP).def
	@$(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL)" \
	    prove-equivalence-eco

.PHONY: prove-equivalence-eco
prove-equivalence-eco:
	@$(call prove_equivalence,$(E)/3_eco.odb,$(E)/equivalence,python3 eco/register_map.py \
	    --spares $(B)/reports/spares.rpt --connections $(E)/connections.rpt)

eco-model: $(E)/source/design.json
	python3 -m unittest discover -s $(E)/source/model -p 'test_*.py'

# Routed parasitics and the slack of the fix's paths
$(E)/parasitics/3_eco_rcmax.spef: $(E)/final/$(TOP).def flow/extract.tcl flow/settings/route.tcl
	@mkdir -p $(@D) $(E)/logs
	$(ROUTED_LEF) ROUTED_DEF=$< SPEF_DIR=$(@D) SPEF_NAME=3_eco \
	    $(EXTRACT) flow/extract.tcl > $(E)/logs/extract.log 2>&1 || { tail -20 $(E)/logs/extract.log; exit 1; }
$(E)/parasitics/3_eco_rcmin.spef: $(E)/parasitics/3_eco_rcmax.spef ;

$(E)/reports/timing.rpt: $(E)/parasitics/3_eco_rcmax.spef $(E)/parasitics/3_eco_rcmin.spef eco/timing.tcl
	STAGE_INPUT=$(abspath $(E))/3_eco.odb SPEF_DIR=$(abspath $(E))/parasitics SPEF_NAME=3_eco MODE=func \
	    FUNC_SDC=$(abspath $(FUNC_SDC)) REPORT=$(abspath $@) $(call run_layout,eco/timing.tcl,$(E)/logs/timing.log)
	@cat $@

$(E)/reports/timing_shift.rpt: $(E)/parasitics/3_eco_rcmax.spef $(E)/parasitics/3_eco_rcmin.spef eco/timing.tcl
	STAGE_INPUT=$(abspath $(E))/3_eco.odb SPEF_DIR=$(abspath $(E))/parasitics SPEF_NAME=3_eco MODE=shift \
	    FUNC_SDC=$(abspath $(SHIFT_SDC)) REPORT=$(abspath $@) $(call run_layout,eco/timing.tcl,$(E)/logs/timing_shift.log)
	@cat $@

eco-timing: $(E)/reports/timing.rpt $(E)/reports/timing_shift.rpt
.PHONY: eco-timing

# The project's own checks on the fixed layout: scan shift through the new
# scan data multiplexers, reset, insertion delay and floorplan
$(E)/views/$(TOP)_rc%.spef: $(E)/parasitics/3_eco_rcmax.spef
	@mkdir -p $(@D)
	cp $(E)/parasitics/3_eco_rc$*.spef $@

eco-checks: $(E)/views/$(TOP)_rcmax.spef $(E)/views/$(TOP)_rcmin.spef
	@$(MAKE) --no-print-directory checks FINAL_NETLIST=$(E)/final/$(TOP).v FINAL_DEF=$(E)/final/$(TOP).def \
	    V=$(E)/views CHECK_DIR=$(E)/checks SCAN_CHAINS=$(E)/scan_chains.txt
.PHONY: eco-checks

# CI: the patched model's tests and the patched bench on the patched RTL
ci-eco:
	$(MAKE) --no-print-directory eco-model
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(CI_DIR)/eco
.PHONY: ci-eco

# Kept, cut and new wiring of the fix's nets over the spine, with close-ups
# of the spare cell clusters that it uses
ECO_PICTURE_BOX := 850 860 1500 1520
$(E)/reports/fix.png: $(E)/2_route.def $(E)/1_trim.def eco/picture.py
	klayout -zz -rd routed=$< -rd connected=$(E)/1_connect.def -rd trimmed=$(E)/1_trim.def \
	    -rd nets=$(E)/touched_nets.txt -rd connections=$(E)/connections.rpt -rd box="$(ECO_PICTURE_BOX)" -rd png=$@ \
	    -rd pixels=900 -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -r eco/picture.py > $(E)/logs/picture_fix.log 2>&1 \
	    || { tail -5 $(E)/logs/picture_fix.log; exit 1; }
eco-pictures: $(E)/reports/fix.png $(E)/final/$(TOP).png
.PHONY: eco-pictures

# Hand-off views, written from the fix's database
include eco/views.mk

# GDS comparison with layout L4, the fix's mask list
include eco/masks.mk
