# ------------------------------------------------------------------
# tools.mk  commands of the synthesis and layout tools
# ------------------------------------------------------------------

SYNTHESIS     := gatesyn
LAYOUT        := laypnr
LAYOUT_FLAGS  := -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version | head -1) / $(shell $(LAYOUT) -version)

# Synthesis, with its summary line: $(call run_synthesis,LOG)
run_synthesis = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 && grep -h 'FLOW-040' $(1)

# Layout step: $(call run_layout,SCRIPT,LOG)
run_layout = HOOK_DIR=$(CURDIR)/tools/hooks $(LAYOUT) $(LAYOUT_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
             || { tail -20 $(2); exit 1; }

# Constraints that match nothing: an object not found, a filter that keeps
# nothing, or an exception left with an empty list: $(call check_unmatched,LOG)
check_unmatched = ! grep -E 'STA-[0-9]+\] .*(not found|keeps nothing|does nothing)' $(1)

# Own check in the layout tool, with its verdict lines:
# $(call run_check,SCRIPT,LOG,ENVIRONMENT)
run_check = status=0; $(3) $(LAYOUT) $(LAYOUT_FLAGS) -log $(2) $(1) > /dev/null 2>&1 || status=$$?; \
            grep -hE '^(PASS|FAIL) ' $(2) || tail -20 $(2); exit $$status

# Four-state event simulation: $(SIMULATE) FILE_LIST TOP PLUSARGS
SIMULATE    := $(CURDIR)/tools/simulate

# Zero-delay cell models from the slow Liberty. A pattern rule, so that it
# never becomes the default goal of the including Makefile.
CELL_MODELS := $(abspath $(B))/models/sg13g2_stdcell.v
%/models/sg13g2_stdcell.v:
	@mkdir -p $(@D)
	$(SYNTHESIS) models --lib $(CELL_LIB_SLOW) -o $@ > $(@D)/models.log 2>&1 || { tail $(@D)/models.log; exit 1; }

# The kit's SRAM models, read where they lie
PDK_ROOT    ?= /opt/pdk
SRAM_MODEL   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM).v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

include tools/eqcheck.mk
