# release 1.2: the 1.333 GHz speed grade of release 1.1's function, built in its own folder
FAST_BUILD ?= build/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_DESIGN = $(FAST_SRC)/design.json
FAST_FLOW_DIR = fast/flow
FAST_PATCHES = $(sort $(wildcard fast/*.patch))
FAST_BENCH = $(sort $(wildcard fast/tb/*.sv))

# The speed grade's sources: release 1.0's with release 1.1's patches, then the speed grade's
# own patches and bench files. The copy is made again when one of them changes in content.
FAST_SRC_INPUTS = $(ECO_SRC_INPUTS) $(FAST_PATCHES) $(FAST_BENCH) fast/design_fast.py
$(FAST_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(FAST_SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(FAST_DESIGN): $(FAST_BUILD)/src.sum
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r design.json rtl tb $(FAST_SRC)/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do \
	    patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch < $$patch > /dev/null || exit 1; \
	done
	$(if $(FAST_BENCH),cp $(FAST_BENCH) $(FAST_SRC)/tb/)
	python3 fast/design_fast.py $(FAST_SRC) $(FAST_FLOW_DIR)/constraints/mds_func.sdc $(notdir $(FAST_BENCH))

.PHONY: fast-src fast-synth
fast-src: $(FAST_DESIGN)

FAST_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design[sys.argv[2]]["files"] if sys.argv[2] == "bench" else design[sys.argv[2]]))'
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_DIR=$(FAST_FLOW_DIR) \
    RTL_FILES="$$($(FAST_LIST) $(FAST_DESIGN) files)" BENCH_FILES="$$($(FAST_LIST) $(FAST_DESIGN) bench)" \
    SCAN=$(FAST_BUILD)/scan SCAN_CLOCKS=$(FAST_BUILD)/scan_clocks VIEWS_DIR=$(FAST_BUILD)/views XCHECK=$(FAST_BUILD)/xcheck \
    SATURATION=$(FAST_BUILD)/saturation HANDOFF=$(FAST_BUILD)/handoff VIEWS_COMMITTED=fast/views PICTURE_TARGET=doc/layout_fast.png \
    IR_RUN_func=build/signoff/mds-fast IR_RUN_shift=build/signoff/mds-fast-shift IR_LIMIT_PCT=2.4

# one of the flow's targets on the speed grade, e.g. make fast CHECK=route
.PHONY: fast
fast: $(FAST_DESIGN)
	$(FAST_MAKE) $(CHECK)

# The drop-in: the speed grade's abstract against release 1.1's committed one, and the same
# check on a copy with the bm_valid pin moved 2.9 um along the east edge, which must fail.
FAST_LEF = $(FAST_BUILD)/views/$(DESIGN_TOP).lef
.PHONY: fast-check-lef fast-check-lef-bad
fast-check-lef:
	python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(FAST_LEF) 2>&1 | tee $(FAST_BUILD)/check_lef.log

fast-check-lef-bad:
	mkdir -p $(FAST_BUILD)/lef_bad
	sed '/^  PIN bm_valid/,/^  END bm_valid/ s/RECT  *\([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 50.004 \2 50.028 ;/' \
	    $(FAST_LEF) > $(FAST_BUILD)/lef_bad/$(DESIGN_TOP).lef
	! cmp -s $(FAST_LEF) $(FAST_BUILD)/lef_bad/$(DESIGN_TOP).lef
	! python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(FAST_BUILD)/lef_bad/$(DESIGN_TOP).lef > $(FAST_BUILD)/lef_bad/check.log 2>&1
	grep 'FAIL  lef_pin_shapes: 1 pins with other shapes: bm_valid' $(FAST_BUILD)/lef_bad/check.log
	@echo "fast-check-lef-bad: the moved pin was caught, as it must be"

# the speed grade's flow to GDS, its views and the checks of the flow on its layout
.PHONY: fast-layout fast-views fast-checks fast-early fast-ci-flow fast-handoff fast-release
fast-layout: $(FAST_DESIGN)
	$(FAST_MAKE) finish

fast-views: $(FAST_DESIGN)
	$(FAST_MAKE) views $(FAST_BUILD)/scan/mds_scan_chains.txt

FAST_CHECKS = check-floorplan check-flow check-clocks check-scan-clocks scan-chains shift-sim xcheck check-views
fast-checks: $(FAST_DESIGN)
	status=0; \
	for check in $(FAST_CHECKS); do \
	    $(FAST_MAKE) $$check || status=1; \
	done; \
	$(FAST_MAKE) check-floorplan CHECK_DEF=$(FAST_BUILD)/6_final.def CHECK_PLACED_DEF=$(FAST_BUILD)/3_place.def || status=1; \
	$(MAKE) --no-print-directory fast-check-lef || status=1; \
	$(MAKE) --no-print-directory fast-compare || status=1; \
	exit $$status

# constraints and taps on the speed grade's placed layout
fast-early: macro-libs $(FAST_DESIGN)
	$(FAST_MAKE) place
	signoff run signoff/mds_fast.toml -j $(FLOW_THREADS) --early $(FAST_BUILD)/3_place.def --out build/signoff/fast-early 2>&1 \
	    | tee $(FAST_BUILD)/early.log

# What CI runs on the speed grade, stopping at the first failure: its flow through GDS, the
# floorplan check at placement and on the routed layout, the flow check, equivalence, the
# early sign-off and the drop-in check of its abstract. The -bad targets pass only when their
# check fails on its mutated input.
fast-ci-flow: $(FAST_DESIGN)
	start=$$(date +%s) && \
	$(FAST_MAKE) finish && \
	$(FAST_MAKE) check-floorplan && \
	$(FAST_MAKE) check-floorplan-bad && \
	$(FAST_MAKE) check-floorplan CHECK_DEF=$(FAST_BUILD)/6_final.def CHECK_PLACED_DEF=$(FAST_BUILD)/3_place.def && \
	$(FAST_MAKE) check-flow && \
	$(FAST_MAKE) check-flow-bad && \
	$(FAST_MAKE) equiv && \
	$(FAST_MAKE) equiv-bad && \
	$(MAKE) --no-print-directory fast-early && \
	$(FAST_MAKE) views && \
	$(MAKE) --no-print-directory fast-check-lef && \
	$(MAKE) --no-print-directory fast-check-lef-bad && \
	echo "fast-ci-flow: passed in $$(( $$(date +%s) - start )) s"

# the hand-off set of the speed grade in its own folder, after its sign-off runs, and its check
fast-handoff: $(FAST_DESIGN)
	$(FAST_MAKE) handoff
	$(FAST_MAKE) check-handoff

# the release bars on the speed grade's layout, after make signoff: every check, nothing open
fast-release: macro-libs
	signoff run signoff/mds_fast.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/fast-release
include fast/checks/compare.mk
