# release 1.1: the sources of release 1.0 with the patches of this folder, built in a copy
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json

# The copy is made again when a patch or a source changes in content; its .sum file holds a
# hash of them and is rewritten only when that hash moves.
ECO_SRC_INPUTS = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES) eco/design_paths.py
$(ECO_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(ECO_SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(ECO_DESIGN): $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO_SRC)

.PHONY: eco-src eco-synth
eco-src: $(ECO_DESIGN)

# The patched copy through the synthesis of release 1.0, script and settings unchanged. The
# synthesis rule itself decides by content whether to run again.
# The rule stands only outside that synthesis run, whose own build folder is the ECO's.
eco-synth: $(ECO_BUILD)/1_synth.v
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/1_synth.v: $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) \
	    RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"
endif

# The flow's checks and views on the ECO's layout. Its build folder holds the ECO's final
# stage under the flow's stage names, and make is told that these are up to date, so that it
# never rebuilds them through the flow's own stages.
ECO_STAGE_FILES = $(foreach stage,$(STAGES),$(ECO_BUILD)/$(stage).odb) $(ECO_BUILD)/6_final.gds
ECO_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design[sys.argv[2]]["files"] if sys.argv[2] == "bench" else design[sys.argv[2]]))'
ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_STAGE_FILES)) BUILD=$(ECO_BUILD) \
    RTL_FILES="$$($(ECO_LIST) $(ECO_DESIGN) files)" BENCH_FILES="$$($(ECO_LIST) $(ECO_DESIGN) bench)" \
    SCAN=$(ECO_BUILD)/scan SCAN_CLOCKS=$(ECO_BUILD)/scan_clocks VIEWS_DIR=$(ECO_BUILD)/views XCHECK=$(ECO_BUILD)/xcheck \
    SATURATION=$(ECO_BUILD)/saturation CHECK_DEF=$(ECO_BUILD)/6_final.def CHECK_PLACED_DEF=$(BUILD)/3_place.def \
    IR_RUN_func=build/signoff/mds-eco IR_RUN_shift=build/signoff/mds-eco-shift IR_LIMIT_PCT=2.4

# one of the flow's targets on the ECO's layout, e.g. make eco-check CHECK=shift-sim
.PHONY: eco-check eco-checks eco-floorplan-bad
eco-check: $(ECO_DESIGN)
	$(ECO_MAKE) $(CHECK)

ECO_CHECKS = check-floorplan check-flow check-clocks check-scan-clocks scan-chains shift-sim xcheck check-views
eco-checks: $(ECO_DESIGN)
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(ECO_MAKE) $$check || status=1; \
	done; \
	exit $$status

# the floorplan check on a copy of the ECO's layout with one signal wire moved to M8, which
# must fail routing_layers; on a placed layout the item has no wires to judge
eco-floorplan-bad: $(ECO_DESIGN)
	mkdir -p $(ECO_BUILD)/floorplan_bad
	awk '/^NETS / { nets = 1 } nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 } { print }' \
	    $(ECO_BUILD)/6_final.def > $(ECO_BUILD)/floorplan_bad/6_final.def
	! cmp -s $(ECO_BUILD)/6_final.def $(ECO_BUILD)/floorplan_bad/6_final.def
	! $(ECO_MAKE) check-floorplan CHECK_DEF=$(ECO_BUILD)/floorplan_bad/6_final.def > $(ECO_BUILD)/floorplan_bad/check.log 2>&1
	grep 'FAIL  routing_layers: 1 signal wire shapes above M7' $(ECO_BUILD)/floorplan_bad/check.log
	@echo "eco-floorplan-bad: the wire above M7 was caught, as it must be"

# the four-state check and the saturation run on the patched RTL
.PHONY: eco-xcheck eco-saturation eco-early eco-ci-flow
eco-xcheck: $(ECO_DESIGN)
	$(ECO_MAKE) xcheck

eco-saturation: $(ECO_DESIGN)
	$(ECO_MAKE) saturation

# constraints and taps on the ECO's placed layout
ECO_PLACED_DEF ?= $(ECO_BUILD)/eco_2_place.def
eco-early: macro-libs $(ECO_DESIGN)
	signoff run signoff/mds_eco.toml -j $(FLOW_THREADS) --early $(ECO_PLACED_DEF) --out build/signoff/eco-early 2>&1 | tee $(ECO_BUILD)/early.log

# What CI runs on the layout, stopping at the first failure: release 1.0's flow and its
# floorplan check at placement, the ECO on its routed database, and every check of the flow on
# the ECO's layout. The -bad targets pass only when their check fails on its mutated input.
eco-ci-flow: $(ECO_DESIGN)
	start=$$(date +%s) && \
	flock build/ci-layout.lock $(MAKE) --no-print-directory finish && \
	$(MAKE) --no-print-directory check-floorplan && \
	$(MAKE) --no-print-directory check-floorplan-bad && \
	flock build/ci-layout.lock $(MAKE) --no-print-directory eco-layout && \
	$(ECO_MAKE) check-floorplan && \
	$(MAKE) --no-print-directory eco-floorplan-bad && \
	$(ECO_MAKE) check-flow && \
	$(ECO_MAKE) check-flow-bad && \
	$(ECO_MAKE) equiv && \
	$(ECO_MAKE) equiv-bad && \
	$(MAKE) --no-print-directory eco-early && \
	$(ECO_MAKE) check-clocks && \
	$(ECO_MAKE) check-clocks-bad && \
	$(ECO_MAKE) check-scan-clocks && \
	$(ECO_MAKE) check-scan-clocks-bad && \
	$(ECO_MAKE) scan-chains && \
	$(ECO_MAKE) scan-chains-bad && \
	$(ECO_MAKE) shift-sim && \
	$(ECO_MAKE) shift-sim-bad && \
	$(ECO_MAKE) views && \
	$(ECO_MAKE) check-views && \
	$(ECO_MAKE) check-views-bad && \
	echo "eco-ci-flow: passed in $$(( $$(date +%s) - start )) s"

# The ECO starts from release 1.0's routed layout, which the flow must rebuild byte for byte:
# its DEF is compared with the checksum of the released one before the ECO reads it.
ECO_START_SUM ?= eco/release_1_0.sha256
.PHONY: eco-start
$(ECO_BUILD)/eco_edits.sum $(ECO_BUILD)/eco_start_chains.sum $(ECO_BUILD)/eco_1_netlist.sum: eco-start
eco-start: $(BUILD)/6_final.gds
	@echo "$$(cat $(ECO_START_SUM))  $(BUILD)/6_final.def" | sha256sum --check --status \
	    || { echo "eco-start: $(BUILD)/6_final.def is not release 1.0's routed layout"; exit 1; }
	@echo "eco-start: $(BUILD)/6_final.def is release 1.0's routed layout"

# the [frozen] table of the ECO's sign-off from its lists of added and removed cells; the
# committed copy must equal it, which the sign-off command's rebuilt check holds it to
ECO_FROZEN = signoff/mds_eco_frozen.toml
.PHONY: eco-frozen eco-frozen-commit
eco-frozen: $(ECO_BUILD)/6_final.odb
	python3 eco/frozen_toml.py --added $(ECO_BUILD)/eco_added.txt --removed $(ECO_BUILD)/eco_removed.txt \
	    --start $(BUILD)/6_final.def --output $(ECO_BUILD)/mds_eco_frozen.toml

eco-frozen-commit: eco-frozen
	cp $(ECO_BUILD)/mds_eco_frozen.toml $(ECO_FROZEN)
