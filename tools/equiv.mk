# Equivalence of the last netlist of the flow with the RTL in functional mode: scan_en and
# test_mode held at 0, scan_out taken off the reference and off a copy of the netlist.
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs
# in the real folder of the build with its inputs in in/.
EQUIV_BUDGET ?= 900
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_NETLIST = $(BUILD)/6_final.v

# $(1): working folder, $(2): job template, $(3): candidate netlist in in/, $(4): job name
define equiv_job
sed -e "s|@TOP@|$(DESIGN_TOP)|; s|@CANDIDATE@|$(3)|; s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
    -e "s|@THREADS@|$(FLOW_THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET)|; s|@NAME@|$(4)|" \
    -e "s|@LIBERTY@|$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')|" \
    $(TOOLS_DIR)/$(2) > $(1)/$(4).yaml
endef

# reference from the RTL, the synthesis stages as hints, the netlist without scan outputs,
# and a copy of that with the phase clones of clock gates merged into their originals
define equiv_inputs
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) --threads $(FLOW_THREADS) \
    --remove-port scan_out --findings $(1)/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
cp -r $(SYNTH_STAGES) $(1)/in/stages
python3 flow/equiv_netlist.py $(EQUIV_NETLIST) $(1)/in/final.v --drop-output scan_out
python3 flow/equiv_netlist.py $(EQUIV_NETLIST) $(1)/in/merged.v --drop-output scan_out --merge-clones
endef

# The merged copy is proved equal to the RTL, and the netlist as it stands, as golden, is
# shown to hold every behaviour of the merged copy; together they stand for a proof of the
# netlist in which the clones power up like their originals.
EQUIV_WORK = $(shell realpath -m $(BUILD))/equiv
.PHONY: equiv equiv-bad
equiv_default_goal := $(.DEFAULT_GOAL)
equiv: finish
	$(call equiv_inputs,$(EQUIV_WORK))
	$(call equiv_job,$(EQUIV_WORK),equiv_rtl.yaml,merged.v,rtl)
	$(call equiv_job,$(EQUIV_WORK),equiv_merge.yaml,,merge)
	cd $(EQUIV_WORK) && status=0 && eqcheck --config rtl.yaml > rtl.out 2>&1 || status=$$?; \
	    grep -h 'Verdict' $(EQUIV_WORK)/rtl.out; exit $$status
	cd $(EQUIV_WORK) && status=0 && eqcheck --config merge.yaml > merge.out 2>&1 || status=$$?; \
	    grep -h 'Verdict' $(EQUIV_WORK)/merge.out; exit $$status

# the RTL job on a copy whose bm_data[5] output buffer is an inverter; only exit 1, not
# equivalent, is the expected outcome
equiv-bad: finish
	$(call equiv_inputs,$(EQUIV_WORK)_bad)
	python3 flow/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_WORK)_bad/in/bad.v --drop-output scan_out --merge-clones \
	    --invert-driver 'bm_data[5]'
	$(call equiv_job,$(EQUIV_WORK)_bad,equiv_rtl.yaml,bad.v,rtl)
	cd $(EQUIV_WORK)_bad && status=0 && eqcheck --config rtl.yaml > rtl.out 2>&1 || status=$$?; \
	    grep -h 'Verdict' $(EQUIV_WORK)_bad/rtl.out; [ $$status -eq 1 ]
	@echo "equiv-bad: eqcheck found the inverted output, as it must"

# this file is read before the flow's own targets, so it leaves the default goal to them
.DEFAULT_GOAL := $(equiv_default_goal)
