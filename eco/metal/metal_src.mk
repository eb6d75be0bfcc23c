# metal revision 1 of release 1.3: release 1.1's patched sources with the patches of eco/metal
METAL_BUILD ?= build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN = $(METAL_SRC)/design.json

# The copy is made again when one of its inputs changes in content, as release 1.1's copy is.
METAL_SRC_INPUTS = $(ECO_SRC_INPUTS) $(METAL_PATCHES)
$(METAL_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(METAL_SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# release 1.1's patches first, then the revision's, each in name order; the description's paths
# and clocks are set by METAL_DESIGN_SCRIPT, which the speed grade's revision replaces
METAL_DESIGN_SCRIPT ?= python3 eco/design_paths.py $(METAL_SRC)
$(METAL_DESIGN): $(METAL_BUILD)/src.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r design.json rtl tb $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(METAL_DESIGN_SCRIPT)

.PHONY: metal-src
metal-src: $(METAL_DESIGN)

# The base layers' answer at the four new addresses. The spare base keeps release 1.1's function
# (its equivalence with release 1.1's RTL is part of its sign-off), so release 1.1's sources stand
# for it: they take the revision's bench patch alone, and the sequences run under +revision=0,
# which expects every new address to answer as an unassigned one (kind 3, data 0), at once after
# each reset too. The same run on the revision's sources must fail at its first REVISION read.
# The sign-off command takes at most twelve bench runs, so this run is the project's own.
BASE_ANSWER = $(METAL_BUILD)/base_answer
BASE_ANSWER_SRC = $(BASE_ANSWER)/src
BASE_ANSWER_DESIGN = $(BASE_ANSWER_SRC)/design.json
BASE_ANSWER_PATCHES = $(ECO_PATCHES) $(filter %/tb.patch,$(METAL_PATCHES))
BASE_ANSWER_ARGS = +test=revolutions \
    +case=clearing_reads,loss_counters,new_addresses_after_reset:rst_n,new_addresses_after_reset:rc_rst_n \
    +revision=0
BASE_ANSWER_PERIODS = 0.8333 0.75

$(BASE_ANSWER_DESIGN): $(METAL_BUILD)/src.sum
	rm -rf $(BASE_ANSWER_SRC) && mkdir -p $(BASE_ANSWER_SRC)
	cp -r design.json rtl tb $(BASE_ANSWER_SRC)/
	for patch in $(BASE_ANSWER_PATCHES); do \
	    patch -d $(BASE_ANSWER_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(BASE_ANSWER_SRC)

# $(1): the design description whose RTL runs, $(2): the log, $(3): the clock period
base_answer_run = $(XSIM_RUN) --top mds_tb $$($(ECO_LIST) $(1) files) $(MACRO_MODELS) $(XSIM_CELL_MODELS) \
    $$($(ECO_LIST) $(BASE_ANSWER_DESIGN) bench) $(BASE_ANSWER_ARGS) +period_ns=$(3) > $(2) 2>&1

# both grades' bases, at each grade's clock period
.PHONY: metal-base-answer metal-base-answer-bad
metal-base-answer: $(BASE_ANSWER_DESIGN)
	@for period in $(BASE_ANSWER_PERIODS); do \
	    log=$(BASE_ANSWER)/base_$$period.log; \
	    $(call base_answer_run,$(BASE_ANSWER_DESIGN),$$log,$$period) || { tail $$log; exit 1; }; \
	    if grep -q 'BENCH FAIL' $$log || ! tail -n 20 $$log | grep -qx 'BENCH PASS'; then \
	        tail $$log; echo "metal-base-answer: FAIL at $$period ns, no BENCH PASS on release 1.1's RTL"; exit 1; fi; \
	    test $$(grep -c 'read 0 in the first cycle after r' $$log) -eq 8 \
	        || { echo "metal-base-answer: FAIL at $$period ns, not all eight first-cycle reads (four addresses, two resets) were answered"; exit 1; }; \
	    echo "metal-base-answer: at $$period ns the base's RTL answers the four new addresses as unassigned ones"; \
	done

metal-base-answer-bad: $(BASE_ANSWER_DESIGN) $(METAL_DESIGN)
	$(call base_answer_run,$(METAL_DESIGN),$(BASE_ANSWER)/bad.log,0.8333) || true
	@grep -q 'BENCH FAIL mismatch: .*address 0065 data 0001.*\[REVISION\]' $(BASE_ANSWER)/bad.log \
	    || { tail $(BASE_ANSWER)/bad.log; echo "metal-base-answer-bad: FAIL, the revision's RTL was not caught"; exit 1; }
	@if tail -n 20 $(BASE_ANSWER)/bad.log | grep -qx 'BENCH PASS'; then echo "metal-base-answer-bad: FAIL, BENCH PASS"; exit 1; fi
	@echo "metal-base-answer-bad: the revision's RTL failed at its REVISION read, as it must"
