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

# Constraints that match nothing: $(call check_unmatched,LOG)
check_unmatched = ! grep -E 'STA-03[0-9][0-9]\].* not found' $(1)
