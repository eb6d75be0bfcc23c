# the 1.333 GHz speed grade: the RTL of rtl/ with the grade's flow folder and constraints, in
# its own folder
FAST_BUILD ?= build/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_DESIGN = $(FAST_SRC)/design.json
FAST_FLOW_DIR = fast/flow

# the grade's design description: that of the sources as they ship, with the core clock at 750 ps
$(FAST_DESIGN): $(SRC_DESIGN) fast/design_fast.py
	mkdir -p $(@D)
	python3 fast/design_fast.py $(SRC_DESIGN) $@.new.$$$$ $(FAST_FLOW_DIR)/constraints/mds_func.sdc && mv -f $@.new.$$$$ $@

.PHONY: fast-src
fast-src: $(FAST_DESIGN)

FAST_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design[sys.argv[2]]["files"] if sys.argv[2] == "bench" else design[sys.argv[2]]))'
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_DIR=$(FAST_FLOW_DIR) \
    RTL_FILES="$$($(FAST_LIST) $(FAST_DESIGN) files)" BENCH_FILES="$$($(FAST_LIST) $(FAST_DESIGN) bench)" \
    SCAN=$(FAST_BUILD)/scan SCAN_CLOCKS=$(FAST_BUILD)/scan_clocks VIEWS_DIR=$(FAST_BUILD)/views XCHECK=$(FAST_BUILD)/xcheck \
    SATURATION=$(FAST_BUILD)/saturation HANDOFF=$(FAST_BUILD)/handoff VIEWS_COMMITTED=fast/views \
    PICTURE_TARGET=$(FAST_BUILD)/layout.png IR_LIMIT_PCT=2.4

# one of the flow's targets on the speed grade's layout before its spares, e.g. make fast CHECK=route
.PHONY: fast
fast: $(FAST_DESIGN)
	$(FAST_MAKE) $(CHECK)

.PHONY: fast-layout fast-early
fast-layout: $(FAST_DESIGN)
	$(FAST_MAKE) finish

# constraints and taps on the speed grade's placed layout
fast-early: macro-libs $(FAST_DESIGN)
	$(FAST_MAKE) place
	signoff run signoff/mds_fast.toml -j $(FLOW_THREADS) --early $(FAST_BUILD)/3_place.def --out $(FAST_BUILD)/signoff_early 2>&1 \
	    | tee $(FAST_BUILD)/early.log

# spare cells on the speed grade's routed layout, with the spare stage of flow/spare.mk, the
# grade's flow folder and the region and need tables of its own settings
FAST_SPARE_BUILD = build/fast_spare
FAST_SPARE_VARS = FLOW_DIR=$(FAST_FLOW_DIR) SPARE_BUILD=$(FAST_SPARE_BUILD) SPARE_START=$(FAST_BUILD)/6_final.odb \
    SPARE_SETTINGS="flow/spares.toml flow/spares_fast.toml"

.PHONY: fast-spare-layout fast-spare-plan
fast-spare-layout fast-spare-plan: fast-layout
	$(MAKE) --no-print-directory $(FAST_SPARE_VARS) $(patsubst fast-%,%,$@)

# the flow's checks, views and hand-off set on the speed grade's layout with spares, as on the
# 1.2 GHz grade's; SPARE_BUILD names the same folder, so that the spare stage's rules stand down
# in the makes that these targets start themselves, which the -o options do not reach
FAST_SPARE_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(foreach stage,$(STAGES),$(FAST_SPARE_BUILD)/$(stage).odb) $(FAST_SPARE_BUILD)/6_final.gds) \
    BUILD=$(FAST_SPARE_BUILD) SPARE_BUILD=$(FAST_SPARE_BUILD) FLOW_DIR=$(FAST_FLOW_DIR) \
    RTL_FILES="$$($(FAST_LIST) $(FAST_DESIGN) files)" BENCH_FILES="$$($(FAST_LIST) $(FAST_DESIGN) bench)" \
    SCAN=$(FAST_SPARE_BUILD)/scan SCAN_CLOCKS=$(FAST_SPARE_BUILD)/scan_clocks VIEWS_DIR=$(FAST_SPARE_BUILD)/views \
    XCHECK=$(FAST_SPARE_BUILD)/xcheck SATURATION=$(FAST_SPARE_BUILD)/saturation VIEWS_COMMITTED=fast/views \
    CHECK_DEF=$(FAST_SPARE_BUILD)/6_final.def CHECK_PLACED_DEF=$(FAST_BUILD)/3_place.def SYNTH_STAGES=$(FAST_BUILD)/synth_stages \
    HANDOFF=$(FAST_SPARE_BUILD)/handoff PICTURE_TARGET=doc/layout_fast.png \
    IR_RUN_func=build/signoff/mds-fast IR_RUN_shift=build/signoff/mds-fast-shift IR_LIMIT_PCT=2.4

.PHONY: fast-spare-check fast-spare-checks fast-spare-handoff

# one of the flow's targets on the layout with spares, e.g. make fast-spare-check CHECK=shift-sim
fast-spare-check: $(FAST_DESIGN)
	$(FAST_SPARE_MAKE) $(CHECK)

# the views are built ahead of their check
fast-spare-checks: $(FAST_DESIGN)
	status=0; \
	for check in $(SPARE_CHECKS); do \
	    $(FAST_SPARE_MAKE) $$check || status=1; \
	done; \
	exit $$status

# The drop-in: the speed grade's abstract against the 1.2 GHz grade's committed one, and the
# same check on a copy with the bm_valid pin moved 2.9 um along the east edge, which must fail.
FAST_LEF = $(FAST_SPARE_BUILD)/views/$(DESIGN_TOP).lef
.PHONY: fast-check-lef fast-check-lef-bad
fast-check-lef:
	python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(FAST_LEF) 2>&1 | tee $(FAST_SPARE_BUILD)/check_lef.log

fast-check-lef-bad:
	mkdir -p $(FAST_SPARE_BUILD)/lef_bad
	sed '/^  PIN bm_valid/,/^  END bm_valid/ s/RECT  *\([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 50.004 \2 50.028 ;/' \
	    $(FAST_LEF) > $(FAST_SPARE_BUILD)/lef_bad/$(DESIGN_TOP).lef
	! cmp -s $(FAST_LEF) $(FAST_SPARE_BUILD)/lef_bad/$(DESIGN_TOP).lef
	! python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(FAST_SPARE_BUILD)/lef_bad/$(DESIGN_TOP).lef > $(FAST_SPARE_BUILD)/lef_bad/check.log 2>&1
	grep 'FAIL  lef_pin_shapes: 1 pins with other shapes: bm_valid' $(FAST_SPARE_BUILD)/lef_bad/check.log
	@echo "fast-check-lef-bad: the moved pin was caught, as it must be"

# the hand-off set, after the sign-off runs, with its checks and the abstract against the
# committed one of the grade
fast-spare-handoff: $(FAST_DESIGN)
	$(FAST_SPARE_MAKE) handoff
	$(FAST_SPARE_MAKE) check-handoff
	python3 fast/check_lef.py fast/views/$(DESIGN_TOP).lef $(FAST_SPARE_BUILD)/handoff/$(DESIGN_TOP).lef 2>&1 \
	    | tee $(FAST_SPARE_BUILD)/check_handoff_lef.log

# What CI runs on the speed grade, stopping at the first failure: its flow through GDS with the
# spare stage, the floorplan check at placement and on the routed layout, the flow check,
# equivalence, the early sign-off and the drop-in check of its abstract. The -bad targets pass
# only when their check fails on its mutated input.
.PHONY: fast-ci-flow
fast-ci-flow: $(FAST_DESIGN)
	start=$$(date +%s) && \
	$(MAKE) --no-print-directory fast-spare-layout && \
	$(FAST_MAKE) check-floorplan && \
	$(FAST_MAKE) check-floorplan-bad && \
	$(FAST_SPARE_MAKE) check-floorplan && \
	$(FAST_SPARE_MAKE) check-flow && \
	$(FAST_SPARE_MAKE) check-flow-bad && \
	$(FAST_SPARE_MAKE) equiv && \
	$(FAST_SPARE_MAKE) equiv-bad && \
	$(MAKE) --no-print-directory fast-early && \
	$(FAST_SPARE_MAKE) views && \
	$(MAKE) --no-print-directory fast-check-lef && \
	$(MAKE) --no-print-directory fast-check-lef-bad && \
	echo "fast-ci-flow: passed in $$(( $$(date +%s) - start )) s"

# the release bars on the speed grade's layout with spares, after make signoff
.PHONY: fast-release
fast-release: macro-libs
	signoff run signoff/mds_fast.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/fast-release

include fast/checks/compare.mk
