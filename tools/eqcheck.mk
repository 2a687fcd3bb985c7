# ------------------------------------------------------------------
# eqcheck.mk  proof of a layout stage against the RTL
# ------------------------------------------------------------------

EQUIVALENCE         := eqcheck
EQUIVALENCE_WALL    ?= 900
EQUIVALENCE_THREADS ?= 4

# Verdict and counts of a finished proof: $(call equivalence_summary,FOLDER)
equivalence_summary = python3 -c 'import json, sys; \
    report = json.load(open(sys.argv[1])); \
    comparison = report["comparison"]; counted = report["counted"]; \
    print("equivalence: exit %d, %s, %d of %d compare points proved (%d outputs, %d SRAM pins), %d registers" % ( \
        report["exit_code"], report["verdict"], \
        comparison["compare_points_compared"] if report["exit_code"] == 0 else 0, \
        comparison["compare_points_comparable"], counted["outputs_compared"], \
        counted["box_pins_compared"], counted["stores"][1]))' $(1)/report.json

# $(call prove_equivalence,DATABASE,FOLDER[,MAP_COMMAND])
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
# MAP_COMMAND, where given, writes a map of registers onto layout flops of
# other names (--reference, --layout and --output are added), and the
# candidate takes the names of the map.
define prove_equivalence
folder=$$(mkdir -p $(2)/in && realpath $(2)); \
rm -f $$folder/report.json $$folder/in/* $$folder/register_map.txt; \
$(SYNTHESIS) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
    $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) --remove-port scan_out \
    --findings $$folder/in/reference.findings -o $$folder/in/reference.v $(RTL_FILES) \
    > $$folder/reference.log 2>&1 || { tail -20 $$folder/reference.log; exit 1; }; \
EQUIVALENCE_DATABASE=$(abspath $(1)) EQUIVALENCE_NETLIST=$$folder/$(TOP).v \
EQUIVALENCE_CANDIDATE=$$folder/in/candidate.v \
    $(LAYOUT) $(LAYOUT_FLAGS) -log $$folder/netlist.log tools/eqcheck.tcl > /dev/null 2>&1 \
    || { tail -20 $$folder/netlist.log; exit 1; }; \
grep -h '^equivalence:' $$folder/netlist.log; \
$(if $(3),$(call equivalence_register_map,$(1),$(3))) \
sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|'$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)'|" \
    -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_WALL)|' \
    tools/eqcheck.yaml > $$folder/job.yaml; \
status=0; \
(cd $$folder && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
grep -h 'Verdict:' $$folder/eqcheck.out | sed 's/^.*\] //' || tail -5 $$folder/eqcheck.out; \
if [ -r $$folder/report.json ]; then $(call equivalence_summary,$$folder); fi; \
exit $$status
endef

# Register map and the candidate renamed by it:
# $(call equivalence_register_map,DATABASE,MAP_COMMAND)
define equivalence_register_map
$(2) --reference $$folder/in/reference.v --layout $$folder/$(TOP).v \
    --output $$folder/register_map.txt || exit 1; \
EQUIVALENCE_DATABASE=$(abspath $(1)) EQUIVALENCE_REGISTER_MAP=$$folder/register_map.txt \
EQUIVALENCE_CANDIDATE=$$folder/in/candidate.v \
    $(LAYOUT) $(LAYOUT_FLAGS) -log $$folder/register_map.log tools/eqcheck.tcl > /dev/null 2>&1 \
    || { tail -20 $$folder/register_map.log; exit 1; }; \
grep -hE '^equivalence: (register|every)' $$folder/register_map.log;
endef
