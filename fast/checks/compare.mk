# The run detector's registered comparisons against their inputs at every decision, in the
# speed grade's bench with a checker bound into the detector. The checker stays out of the
# sign-off bench, which must not reach inside the design.
FAST_COMPARE = $(FAST_BUILD)/compare
FAST_COMPARE_BAD = $(FAST_BUILD)/compare_bad
FAST_COMPARE_CHECK = fast/checks/mds_compare_check.sv
FAST_COMPARE_PATCH = fast/checks/compare_bad.patch
FAST_COMPARE_TESTS = workload decode grading backpressure revolutions

# the bench's runs of those tests, one a line as a log name and its plusargs
FAST_COMPARE_RUNS = python3 -c 'import json, sys; \
    entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    tests = sys.argv[2:]; \
    runs = [(args.split()[0].removeprefix("+test="), args) for args in entries]; \
    runs = [(test, args) for test, args in runs if test in tests]; \
    missing = set(tests) - {test for test, args in runs}; \
    missing and sys.exit("no bench run of " + " ".join(sorted(missing))); \
    [print(f"{test}_{index}" if [name for name, other in runs].count(test) > 1 else test, args) \
        for test in tests for index, args in enumerate([a for t, a in runs if t == test], 1)]' \
    $(1)/design.json $(FAST_COMPARE_TESTS)
FAST_COMPARE_PERIOD = python3 -c 'import json, sys; \
    print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"])' \
    $(1)/design.json

# Every run of the sources in $(1) with the checker, logged in $(2), with its exit status
# listed in $(2)/status.txt.
define fast_compare_sim
	files="$$($(FAST_LIST) $(1)/design.json files)" && \
	bench="$$($(FAST_LIST) $(1)/design.json bench)" && \
	period=$$($(FAST_COMPARE_PERIOD)) && \
	test -n "$$period" && \
	$(FAST_COMPARE_RUNS) > $(2)/runs.txt && \
	while read -r name args; do \
	    $(XSIM_RUN) --top mds_tb $$files $(MACRO_MODELS) $(XSIM_CELL_MODELS) $$bench $(FAST_COMPARE_CHECK) \
	        $$args +period_ns=$$period > $(2)/$$name.log 2>&1; \
	    echo "$$name $$?" >> $(2)/status.txt; \
	done < $(2)/runs.txt
endef

# A run passes with a clean exit, BENCH PASS, no failed comparison and at least one decision.
.PHONY: fast-compare fast-compare-bad
fast-compare: $(FAST_DESIGN)
	rm -rf $(FAST_COMPARE) && mkdir -p $(FAST_COMPARE)
	$(call fast_compare_sim,$(FAST_SRC),$(FAST_COMPARE))
	@failed=0; \
	while read -r name status; do \
	    log=$(FAST_COMPARE)/$$name.log; \
	    decisions=$$(sed -n 's/^compare check: \([0-9]*\) decisions checked.*/\1/p' $$log); \
	    if [ $$status -eq 0 ] && tail -n 20 $$log | grep -qx 'BENCH PASS' && [ "$${decisions:-0}" -gt 0 ] \
	            && ! grep -q 'compare check: codeword_' $$log; then \
	        echo "fast-compare: $$name passed, $$(sed -n 's/^compare check: //p' $$log)"; \
	    else \
	        echo "fast-compare: $$name failed, see $$log"; \
	        failed=1; \
	    fi; \
	done < $(FAST_COMPARE)/status.txt; \
	test $$(wc -l < $(FAST_COMPARE)/status.txt) -eq $$(wc -l < $(FAST_COMPARE)/runs.txt) && exit $$failed

# The same on a copy of the RTL whose comparisons load in the header's acceptance cycle, from
# the index of the codeword before. It passes only when every run fails on a comparison.
fast-compare-bad: $(FAST_DESIGN)
	rm -rf $(FAST_COMPARE_BAD) && mkdir -p $(FAST_COMPARE_BAD)/src
	cp -r rtl $(FAST_COMPARE_BAD)/src/
	patch -d $(FAST_COMPARE_BAD)/src -p1 --forward --no-backup-if-mismatch < $(FAST_COMPARE_PATCH)
	python3 fast/design_fast.py $(SRC_DESIGN) $(FAST_COMPARE_BAD)/src/design.json $(FAST_FLOW_DIR)/constraints/mds_func.sdc \
	    $(FAST_COMPARE_BAD)/src
	$(call fast_compare_sim,$(FAST_COMPARE_BAD)/src,$(FAST_COMPARE_BAD))
	@missed=0; \
	while read -r name status; do \
	    log=$(FAST_COMPARE_BAD)/$$name.log; \
	    if [ $$status -ne 0 ] && grep -q 'compare check: codeword_\(ahead\|before_first\) is' $$log; then \
	        echo "fast-compare-bad: $$name caught, $$(grep -m 1 -o 'compare check: codeword_.*' $$log)"; \
	    else \
	        echo "fast-compare-bad: $$name NOT caught, see $$log"; \
	        missed=1; \
	    fi; \
	done < $(FAST_COMPARE_BAD)/status.txt; \
	test $$(wc -l < $(FAST_COMPARE_BAD)/status.txt) -eq $$(wc -l < $(FAST_COMPARE_BAD)/runs.txt) && exit $$missed
	@echo "fast-compare-bad: the stale comparisons were caught, as they must be"
