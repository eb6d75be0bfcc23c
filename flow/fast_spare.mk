# The speed grade's spare base and metal revision 1: the stages of the 1.2 GHz product on
# release 1.2's routed layout, with the speed grade's flow folder and constraints, each in a
# folder of its own. The revision maps release 1.3's revision patches onto the base's spares; its
# read mux has no room for the loads and the gate before D that the 1.2 GHz revision adds, so the
# decode reads the address through cells of its own and REVISION loads through the scan inputs.
FAST_SPARE_BUILD = build/fast_spare
FAST_METAL_BUILD = build/fast_metal
FAST_METAL_SRC = $(FAST_METAL_BUILD)/src
FAST_METAL_DESIGN = $(FAST_METAL_SRC)/design.json

FAST_SPARE_VARS = FLOW_DIR=$(FAST_FLOW_DIR) SPARE_BUILD=$(FAST_SPARE_BUILD) SPARE_START=$(FAST_BUILD)/6_final.odb \
    SPARE_START_SUM=eco/release_1_2.sha256 SPARE_SETTINGS="flow/spares.toml flow/spares_fast.toml"
FAST_METAL_VARS = $(FAST_SPARE_VARS) METAL_BUILD=$(FAST_METAL_BUILD) METAL_PATCH_OPTIONS="--tapped-address --revision-through-scan" \
    METAL_MASKS="$(FAST_METAL_MASKS)" \
    METAL_DESIGN_SCRIPT="python3 fast/design_fast.py $(FAST_METAL_SRC) $(FAST_FLOW_DIR)/constraints/mds_func.sdc"

# the masks that the speed grade's revision remakes (run 041), which its mask check holds it to
FAST_METAL_MASKS = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

.PHONY: fast-spare-layout fast-spare-plan fast-metal-src fast-metal-layout fast-metal-synth fast-check-masks fast-check-masks-bad

# release 1.2's layout comes first; its DEF is compared with the committed checksum
fast-spare-layout fast-spare-plan: fast-layout
	$(MAKE) --no-print-directory $(FAST_SPARE_VARS) $(patsubst fast-%,%,$@)

fast-metal-src:
	$(MAKE) --no-print-directory $(FAST_METAL_VARS) metal-src

fast-metal-layout fast-metal-synth fast-check-masks fast-check-masks-bad: fast-metal-src
	$(MAKE) --no-print-directory $(FAST_METAL_VARS) $(patsubst fast-%,%,$@)

# the flow's checks, views and hand-off sets on the two layouts, as on the 1.2 GHz product's
FAST_SPARE_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(foreach stage,$(STAGES),$(FAST_SPARE_BUILD)/$(stage).odb) $(FAST_SPARE_BUILD)/6_final.gds) \
    BUILD=$(FAST_SPARE_BUILD) FLOW_DIR=$(FAST_FLOW_DIR) \
    RTL_FILES="$$($(FAST_LIST) $(FAST_DESIGN) files)" BENCH_FILES="$$($(FAST_LIST) $(FAST_DESIGN) bench)" \
    SCAN=$(FAST_SPARE_BUILD)/scan SCAN_CLOCKS=$(FAST_SPARE_BUILD)/scan_clocks VIEWS_DIR=$(FAST_SPARE_BUILD)/views \
    XCHECK=$(FAST_SPARE_BUILD)/xcheck SATURATION=$(FAST_SPARE_BUILD)/saturation VIEWS_COMMITTED=fast/views \
    CHECK_DEF=$(FAST_SPARE_BUILD)/6_final.def CHECK_PLACED_DEF=$(FAST_BUILD)/3_place.def SYNTH_STAGES=$(FAST_BUILD)/synth_stages \
    HANDOFF=$(FAST_SPARE_BUILD)/handoff PICTURE_TARGET=$(FAST_SPARE_BUILD)/layout.png \
    IR_RUN_func=build/signoff/mds-fast-spare IR_RUN_shift=build/signoff/mds-fast-spare-shift IR_LIMIT_PCT=2.4

FAST_METAL_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(foreach stage,$(STAGES),$(FAST_METAL_BUILD)/$(stage).odb) $(FAST_METAL_BUILD)/6_final.gds) \
    BUILD=$(FAST_METAL_BUILD) FLOW_DIR=$(FAST_FLOW_DIR) \
    RTL_FILES="$$($(FAST_LIST) $(FAST_METAL_DESIGN) files)" BENCH_FILES="$$($(FAST_LIST) $(FAST_METAL_DESIGN) bench)" \
    SCAN=$(FAST_METAL_BUILD)/scan SCAN_CLOCKS=$(FAST_METAL_BUILD)/scan_clocks VIEWS_DIR=$(FAST_METAL_BUILD)/views \
    XCHECK=$(FAST_METAL_BUILD)/xcheck SATURATION=$(FAST_METAL_BUILD)/saturation VIEWS_COMMITTED=fast/views \
    CHECK_DEF=$(FAST_METAL_BUILD)/6_final.def CHECK_PLACED_DEF=$(FAST_BUILD)/3_place.def \
    HANDOFF=$(FAST_METAL_BUILD)/handoff HANDOFF_EXTRA=masks.txt:$(FAST_METAL_BUILD)/masks.txt \
    HANDOFF_EXTRA_GENERATOR="flow/check_masks.py (make fast-check-masks)" PICTURE_TARGET=$(FAST_METAL_BUILD)/layout.png \
    IR_RUN_func=build/signoff/mds-fast-metal IR_RUN_shift=build/signoff/mds-fast-metal-shift IR_LIMIT_PCT=2.4

.PHONY: fast-spare-check fast-spare-checks fast-spare-handoff fast-metal-check fast-metal-checks fast-metal-handoff

# one of the flow's targets on either layout, e.g. make fast-metal-check CHECK=shift-sim
fast-spare-check: $(FAST_DESIGN)
	$(FAST_SPARE_MAKE) $(CHECK)

fast-metal-check: fast-metal-src
	$(FAST_METAL_MAKE) $(CHECK)

# the views are built ahead of their check
fast-spare-checks: $(FAST_DESIGN)
	status=0; \
	for check in $(SPARE_CHECKS); do \
	    $(FAST_SPARE_MAKE) $$check || status=1; \
	done; \
	exit $$status

fast-metal-checks: fast-metal-src
	status=0; \
	for check in $(METAL_CHECKS); do \
	    $(FAST_METAL_MAKE) $$check || status=1; \
	done; \
	exit $$status

# the hand-off sets, after the sign-off runs, with their checks; both abstracts against release
# 1.2's committed one, and the revision's set with the list of the masks that it remakes
fast-spare-handoff: $(FAST_DESIGN)
	$(FAST_SPARE_MAKE) handoff
	$(FAST_SPARE_MAKE) check-handoff
	python3 fast/check_lef.py fast/views/$(DESIGN_TOP).lef $(FAST_SPARE_BUILD)/handoff/$(DESIGN_TOP).lef 2>&1 \
	    | tee $(FAST_SPARE_BUILD)/check_handoff_lef.log

fast-metal-handoff: fast-check-masks
	$(FAST_METAL_MAKE) handoff
	$(FAST_METAL_MAKE) check-handoff
	python3 fast/check_lef.py fast/views/$(DESIGN_TOP).lef $(FAST_METAL_BUILD)/handoff/$(DESIGN_TOP).lef 2>&1 \
	    | tee $(FAST_METAL_BUILD)/check_handoff_lef.log

# What CI runs on the speed grade's spare base and revision after the speed grade's own line,
# stopping at the first failure: both layouts, their floorplan, flow and equivalence checks, and
# the mask check with its bad input.
.PHONY: fast-metal-ci-flow
fast-metal-ci-flow: $(FAST_DESIGN)
	start=$$(date +%s) && \
	$(MAKE) --no-print-directory fast-spare-layout && \
	$(FAST_SPARE_MAKE) check-floorplan && \
	$(FAST_SPARE_MAKE) check-flow && \
	$(FAST_SPARE_MAKE) equiv && \
	$(MAKE) --no-print-directory fast-metal-layout fast-metal-synth && \
	$(FAST_METAL_MAKE) check-floorplan && \
	$(FAST_METAL_MAKE) check-flow && \
	$(FAST_METAL_MAKE) equiv && \
	$(MAKE) --no-print-directory fast-check-masks && \
	$(MAKE) --no-print-directory fast-check-masks-bad && \
	echo "fast-metal-ci-flow: passed in $$(( $$(date +%s) - start )) s"
