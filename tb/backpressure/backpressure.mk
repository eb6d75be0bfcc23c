# bm_ready held low after a track ends, on release 1.1's RTL at both grades' clock periods. The
# stall is timed from inside the design by a module compiled beside the bench, so these runs stay
# on the RTL and outside the sign-off runs.
BACKPRESSURE = build/backpressure
BACKPRESSURE_SRC = $(BACKPRESSURE)/src
BACKPRESSURE_DESIGN = $(BACKPRESSURE_SRC)/design.json
BACKPRESSURE_CASES = $(BACKPRESSURE)/cases
BACKPRESSURE_CASE = $(BACKPRESSURE_CASES)/stall/stream.hex
BACKPRESSURE_PERIODS = 0.8333 0.75
BACKPRESSURE_GUARANTEE = 5400
BACKPRESSURE_LONG = 21600

# release 1.1's sources as make eco-src builds them, in a copy of their own so that jobs running
# side by side never rebuild one copy at once
$(BACKPRESSURE)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(ECO_SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(BACKPRESSURE_DESIGN): $(BACKPRESSURE)/src.sum
	rm -rf $(BACKPRESSURE_SRC) && mkdir -p $(BACKPRESSURE_SRC)
	cp -r design.json rtl tb $(BACKPRESSURE_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(BACKPRESSURE_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(BACKPRESSURE_SRC)

$(BACKPRESSURE_CASE): tb/backpressure/stall_cases.py $(wildcard model/mds_model/*.py) model/mds_code.json
	rm -rf $(BACKPRESSURE_CASES)
	python3 tb/backpressure/stall_cases.py generate $(BACKPRESSURE_CASES)

# the simulator with the bench, the stall module and the RTL files in $(1)
BACKPRESSURE_RTL = $(shell $(ECO_LIST) $(BACKPRESSURE_DESIGN) files)
backpressure_simulator = $(XSIM_RUN) --top mds_tb --top mds_tb_stall $(1) $(MACRO_MODELS) $(XSIM_CELL_MODELS) \
    $(shell $(ECO_LIST) $(BACKPRESSURE_DESIGN) bench) tb/backpressure/mds_tb_stall.sv

.PHONY: backpressure backpressure-bad
backpressure: $(BACKPRESSURE_DESIGN) $(BACKPRESSURE_CASE)
	@start=$$(date +%s); failed=0; \
	for period in $(BACKPRESSURE_PERIODS); do \
	    tb/backpressure/stall_check.sh guarantee $(BACKPRESSURE_GUARANTEE) $$period $(BACKPRESSURE_CASES) \
	        $(BACKPRESSURE)/$$period $(call backpressure_simulator,$(BACKPRESSURE_RTL)) || failed=$$((failed + 1)); \
	    tb/backpressure/stall_check.sh long $(BACKPRESSURE_LONG) $$period $(BACKPRESSURE_CASES) \
	        $(BACKPRESSURE)/$$period $(call backpressure_simulator,$(BACKPRESSURE_RTL)) || failed=$$((failed + 1)); \
	done; \
	echo "check: $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Each sequence must fail at 1.2 GHz on a copy of one RTL file with a fault: a merger that takes
# two cycles for each step skips the new track's first codeword under the guaranteed stall, a run
# detector that drops the codewords it cannot store without a trace loses their regions, and one
# that reports them without counting leaves SKIPPED short. The message names the fault's effect.
BACKPRESSURE_BAD = $(BACKPRESSURE)/bad
BACKPRESSURE_SLOW_MERGE = BENCH FAIL mismatch: got SKIP cylinder a02 head 2 first 13824 count 1
BACKPRESSURE_SILENT_SKIP = BENCH FAIL mismatch: got TRACK cylinder a02 head 2 runs 160
BACKPRESSURE_UNCOUNTED_SKIP = BENCH FAIL mismatch: got RESPONSE kind 1 tag [0-9]* address 0022 data 0000

# $(1): the fault, $(2): the file it patches, $(3): the sequence, $(4): the stall, $(5): the message
define backpressure_bad_run
	rm -rf $(BACKPRESSURE_BAD)/$(1) && mkdir -p $(BACKPRESSURE_BAD)/$(1)/rtl
	cp $(BACKPRESSURE_SRC)/rtl/$(2) $(BACKPRESSURE_BAD)/$(1)/rtl/
	patch -d $(BACKPRESSURE_BAD)/$(1) -p1 --no-backup-if-mismatch < tb/backpressure/$(1).patch
	@if tb/backpressure/stall_check.sh $(3) $(4) 0.8333 $(BACKPRESSURE_CASES) $(BACKPRESSURE_BAD)/$(1) \
	    $(call backpressure_simulator,$(subst $(BACKPRESSURE_SRC)/rtl/$(2),$(BACKPRESSURE_BAD)/$(1)/rtl/$(2),$(BACKPRESSURE_RTL))) \
	    > $(BACKPRESSURE_BAD)/$(1).log; then \
	    echo "check: FAIL  backpressure_bad_$(1): the $(3) sequence passed on the fault"; exit 1; \
	fi
	@grep -q '$(5)' $(BACKPRESSURE_BAD)/$(1)/$(3).log \
	    || { tail -n 3 $(BACKPRESSURE_BAD)/$(1).log; echo "check: FAIL  backpressure_bad_$(1): not failed on the fault"; exit 1; }
	@echo "check: pass  backpressure_bad_$(1): $$(grep -m 1 '^check: FAIL' $(BACKPRESSURE_BAD)/$(1).log | sed 's/^check: FAIL  //')"
endef

backpressure-bad: $(BACKPRESSURE_DESIGN) $(BACKPRESSURE_CASE)
	$(call backpressure_bad_run,slow_merge,mds_merge.sv,guarantee,$(BACKPRESSURE_GUARANTEE),$(BACKPRESSURE_SLOW_MERGE))
	$(call backpressure_bad_run,silent_skip,mds_runs.sv,long,$(BACKPRESSURE_LONG),$(BACKPRESSURE_SILENT_SKIP))
	$(call backpressure_bad_run,uncounted_skip,mds_runs.sv,long,$(BACKPRESSURE_LONG),$(BACKPRESSURE_UNCOUNTED_SKIP))
	@echo "check: 0 failed"
