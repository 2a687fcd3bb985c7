# ------------------------------------------------------------------
# eqcheck.mk  proof of a layout stage against the RTL
# ------------------------------------------------------------------

EQUIVALENCE         := eqcheck
EQUIVALENCE_WALL    ?= 900
EQUIVALENCE_THREADS ?= 4

# Verdict and counts of a finished proof: $(call equivalence_summary,REPORT,WHAT)
equivalence_summary = python3 -c 'import json, sys; \
    report = json.load(open(sys.argv[1])); \
    comparison = report["comparison"]; counted = report["counted"]; \
    print("equivalence, %s: exit %d, %s, %d of %d compare points proved (%d outputs, %d SRAM pins), %d registers" % ( \
        sys.argv[2], report["exit_code"], report["verdict"], \
        comparison["compare_points_compared"] if report["exit_code"] == 0 else 0, \
        comparison["compare_points_comparable"], counted["outputs_compared"], \
        counted["box_pins_compared"], counted["stores"][1]))' $(1) '$(2)'

# One job in the proof's folder, within what is left of the wall time:
# $(call equivalence_job,TEMPLATE,NAME,WHAT)
define equivalence_job
budget=$$(( $(EQUIVALENCE_WALL) - $$(date +%s) + started )); \
sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|'$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)'|" \
    -e "s|@CANDIDATE@|$$candidate|" -e 's|@NAME@|$(2)|' \
    -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e "s|@BUDGET@|$$budget|" \
    $(1) > $$folder/$(2).yaml; \
(cd $$folder && $(EQUIVALENCE) --config $(2).yaml > $(2).out 2>&1) || status=$$?; \
grep -h 'Verdict:' $$folder/$(2).out | sed 's/^.*\] //' || tail -5 $$folder/$(2).out; \
if [ -r $$folder/$(2).json ]; then $(call equivalence_summary,$$folder/$(2).json,$(3)); fi
endef

# $(call prove_equivalence,DATABASE,FOLDER[,MAP_COMMAND])
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
# MAP_COMMAND, where given, writes a map of registers onto layout flops of
# other names (--reference, --layout and --output are added), and the
# candidate takes the names of the map. Where the layout holds clock gates
# that the reference lacks, the proof takes two jobs: the RTL against the
# netlist with these gates folded, and that netlist against the candidate.
define prove_equivalence
started=$$(date +%s); \
folder=$$(mkdir -p $(2)/in && realpath $(2)); \
rm -f $$folder/*.json $$folder/in/* $$folder/register_map.txt; \
$(SYNTHESIS) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
    $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
    --remove-port scan_out \
    --findings $$folder/in/reference.findings -o $$folder/in/reference.v $(RTL_FILES) \
    > $$folder/reference.log 2>&1 || { tail -20 $$folder/reference.log; exit 1; }; \
$(call equivalence_netlists,$(1)) EQUIVALENCE_NETLIST=$$folder/$(TOP).v \
    $(LAYOUT) $(LAYOUT_FLAGS) -log $$folder/netlist.log tools/eqcheck.tcl > /dev/null 2>&1 \
    || { tail -20 $$folder/netlist.log; exit 1; }; \
grep -h '^equivalence:' $$folder/netlist.log; \
$(if $(3),$(call equivalence_register_map,$(1),$(3))) \
status=0; \
if [ -r $$folder/in/folded.v ]; then \
    candidate=in/folded.v; \
    $(call equivalence_job,tools/eqcheck.yaml,rtl,the RTL against the folded netlist); \
    if [ $$status -eq 0 ]; then \
        candidate=in/candidate.v; \
        $(call equivalence_job,tools/eqcheck_copies.yaml,copies,the folded netlist against the layout); \
    fi; \
else \
    candidate=in/candidate.v; \
    $(call equivalence_job,tools/eqcheck.yaml,rtl,the RTL against the layout); \
fi; \
exit $$status
endef

# Netlists of a database for the proof: $(call equivalence_netlists,DATABASE)
equivalence_netlists = EQUIVALENCE_DATABASE=$(abspath $(1)) \
    EQUIVALENCE_CANDIDATE=$$folder/in/candidate.v EQUIVALENCE_FOLDED=$$folder/in/folded.v \
    EQUIVALENCE_REFERENCE=$$folder/in/reference.v EQUIVALENCE_LIBERTY=$(CELL_LIB_SLOW)

# Register map and the candidate renamed by it:
# $(call equivalence_register_map,DATABASE,MAP_COMMAND)
define equivalence_register_map
$(2) --reference $$folder/in/reference.v --layout $$folder/$(TOP).v \
    --output $$folder/register_map.txt || exit 1; \
rm -f $$folder/in/folded.v; \
$(call equivalence_netlists,$(1)) EQUIVALENCE_REGISTER_MAP=$$folder/register_map.txt \
    $(LAYOUT) $(LAYOUT_FLAGS) -log $$folder/register_map.log tools/eqcheck.tcl > /dev/null 2>&1 \
    || { tail -20 $$folder/register_map.log; exit 1; }; \
grep -hE '^equivalence: (register|every)' $$folder/register_map.log;
endef
