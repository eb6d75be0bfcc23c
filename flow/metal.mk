# Metal revision 1 of release 1.3: the change mapped onto the spare base's spare cells and
# routed on the lower metal layers, every other wire and cell of the base kept.
SPARE_BUILD ?= build/spare
METAL_START ?= $(SPARE_BUILD)/6_final.odb
METAL_START_NETLIST ?= $(basename $(METAL_START)).v
METAL_START_DEF ?= $(basename $(METAL_START)).def
METAL_START_GDS ?= $(basename $(METAL_START)).gds
METAL_SPARES ?= $(dir $(METAL_START))spare_cells.txt
METAL_LOGS = $(METAL_BUILD)/logs

# The plan lets the revision remake the masks of M1 to M4 and V1 to V3; its router runs from M2
# to M4 and reaches M1 through the pins' own vias. Nets of the change that reach M5 to M7 in the
# base lose those wires, so revision 1 remakes M5 to M7 and V4 to V6 as well, and the mask check
# holds it to what it keeps (the metal-ECO document has the attempts).
METAL_LAYERS ?= M2-M4
METAL_TARGET_MASKS = M1 V1 M2 V2 M3 V3 M4
METAL_MASKS ?= $(METAL_TARGET_MASKS) V4 M5 V5 M6 V6 M7

METAL_RUN = BUILD=$(METAL_BUILD) METAL_START=$(METAL_START) METAL_EDITS=$(METAL_BUILD)/metal_edits.txt \
    $(PNR_RUN) flow/metal.tcl

.PHONY: metal-layout metal-synth check-masks check-masks-bad

ifneq ($(abspath $(BUILD)),$(abspath $(METAL_BUILD)))

metal-layout: $(METAL_BUILD)/6_final.gds $(METAL_BUILD)/metal_report.txt $(METAL_BUILD)/mds_scan_chains.txt $(METAL_BUILD)/bumps.toml

# the revision's RTL through the synthesis of release 1.0, for the equivalence of the layout
metal-synth: $(METAL_BUILD)/1_synth.v
$(METAL_BUILD)/1_synth.v: $(METAL_DESIGN) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) \
	    RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))"

define metal_stage_sum
$(METAL_BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(METAL_LOGS) $(METAL_BUILD)/reports
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; for file in $(2); do echo "$$$$file $$$$(sha256sum < $$$$file)"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# The change as gates on the base's nets, each on the nearest free spare of its kind; its pins
# moved in the base's database; its nets routed in a scratch layout. Where the router leaves a
# violation at a spare's pins, the next round maps the change again without the spares within
# 2 um of it, for at most METAL_ROUNDS rounds. The tie nets of REVISION's bits are routed last,
# on METAL_TIE_LAYERS alone, so that a later revision flips a bit on those layers, and a
# violation there starts the next round in the same way. The wiring of each pass is spliced into
# the base's.
METAL_ROUNDS ?= 4
METAL_TIE_LAYERS ?= M2-M3
METAL_PATCH = python3 flow/metal_patch.py --netlist $(METAL_START_NETLIST) --def $(METAL_START_DEF) --spares $(METAL_SPARES) \
    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --liberty $(LIB_FILES) --avoid $(METAL_BUILD)/metal_avoid.txt \
    --output $(METAL_BUILD)/metal_edits.txt --report $(METAL_BUILD)/metal_map.txt $(METAL_PATCH_OPTIONS)
METAL_PASS = python3 flow/metal_route.py scratch --def $(1) --nets $(METAL_BUILD)/$(2)_nets.txt \
        --output $(METAL_BUILD)/$(2).def && \
    METAL_STAGE=route METAL_SCRATCH=$(METAL_BUILD)/$(2).def METAL_LAYERS=$(3) $(METAL_RUN) && \
    python3 flow/metal_route.py violations --nets $(METAL_BUILD)/$(2)_nets.txt --drc $(METAL_BUILD)/reports/$(2)_drc.rpt \
        --edits $(METAL_BUILD)/metal_edits.txt --spares $(METAL_SPARES) $(if $(4),--avoid $(4))

$(eval $(call metal_stage_sum,metal_base,flow/metal.tcl $(PNR_COMMON) $(METAL_START),$(PNR_VARS)))
$(METAL_BUILD)/metal_base_cells.txt: $(METAL_BUILD)/metal_base.sum
	METAL_STAGE=base $(METAL_RUN) 2>&1 | tee $(METAL_LOGS)/metal_base.log

$(eval $(call metal_stage_sum,metal_2_route,flow/metal_patch.py flow/eco_cones.py flow/metal.tcl flow/metal_route.py \
    $(PNR_COMMON) $(METAL_START) $(METAL_START_NETLIST) $(METAL_START_DEF) $(METAL_SPARES),$(PNR_VARS) $(METAL_LAYERS) $(METAL_TIE_LAYERS) $(METAL_ROUNDS) $(METAL_PATCH_OPTIONS)))
$(METAL_BUILD)/metal_2_route.def: $(METAL_BUILD)/metal_2_route.sum
	rm -f $(METAL_BUILD)/metal_avoid.txt $@ && touch $(METAL_BUILD)/metal_avoid.txt
	for round in $$(seq $(METAL_ROUNDS)); do \
	    echo "metal route: round $$round"; \
	    $(METAL_PATCH) || exit 1; \
	    METAL_STAGE=netlist $(METAL_RUN) || exit 1; \
	    grep -v '^metal1_revision_tie' $(METAL_BUILD)/metal_1_nets.txt > $(METAL_BUILD)/metal_2_nets.txt; \
	    grep '^metal1_revision_tie' $(METAL_BUILD)/metal_1_nets.txt > $(METAL_BUILD)/metal_2_ties_nets.txt; \
	    if $(call METAL_PASS,$(METAL_BUILD)/metal_1_netlist.def,metal_2,$(METAL_LAYERS),$(METAL_BUILD)/metal_avoid.txt); then \
	        python3 flow/metal_route.py splice --def $(METAL_BUILD)/metal_1_netlist.def \
	            --routed $(METAL_BUILD)/metal_2_routed.def --output $(METAL_BUILD)/metal_2_main.def || exit 1; \
	        $(call METAL_PASS,$(METAL_BUILD)/metal_2_main.def,metal_2_ties,$(METAL_TIE_LAYERS),$(METAL_BUILD)/metal_avoid.txt) || continue; \
	        python3 flow/metal_route.py splice --def $(METAL_BUILD)/metal_2_main.def \
	            --routed $(METAL_BUILD)/metal_2_ties_routed.def --output $@.new || exit 1; \
	        mv -f $@.new $@; exit 0; \
	    fi; \
	done 2>&1 | tee $(METAL_LOGS)/metal_2_route.log; \
	test -f $@ || { echo "metal route: no round left the revision's nets clean"; exit 1; }

$(eval $(call metal_stage_sum,6_final,flow/metal.tcl flow/merge_gds.py $(PNR_COMMON) $(METAL_BUILD)/metal_2_route.def $(METAL_BUILD)/metal_base_cells.txt,$(PNR_VARS) $(SC_GDS)))
$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/6_final.sum
	METAL_STAGE=final $(METAL_RUN) 2>&1 | tee $(METAL_LOGS)/6_final.log

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.odb
	$(GDS_RUN) flow/merge_gds.py -rd def_file=$(METAL_BUILD)/6_final.def -rd gds_file=$@ 2>&1 | tee $(METAL_LOGS)/6_gds.log

# the final layout timed in each sign-off mode on extracted wires
$(METAL_BUILD)/metal_timing_%.txt: $(METAL_BUILD)/6_final.odb flow/metal.tcl $(FLOW_DIR)/constraints/mds_%.sdc
	METAL_STAGE=mode METAL_MODE=$* $(METAL_RUN) 2>&1 | tee $(METAL_LOGS)/metal_timing_$*.log

# what the revision changed against the base: nets, layers and lengths of the new wiring, and
# the timing of both modes
$(METAL_BUILD)/metal_report.txt: $(METAL_BUILD)/6_final.odb flow/metal_route.py $(METAL_BUILD)/metal_timing_func.txt $(METAL_BUILD)/metal_timing_shift.txt
	python3 flow/metal_route.py report --def $(METAL_START_DEF) --routed $(METAL_BUILD)/6_final.def \
	    --nets $(METAL_BUILD)/metal_1_nets.txt --output $@ 2>&1 | tee $(METAL_LOGS)/metal_report.log
	cat $(METAL_BUILD)/metal_timing_func.txt $(METAL_BUILD)/metal_timing_shift.txt >> $@

$(METAL_BUILD)/bumps.toml: $(dir $(METAL_START))bumps.toml
	cp $< $@

$(METAL_BUILD)/mds_scan_chains.txt: $(METAL_BUILD)/6_final.odb flow/scan_chains.tcl
	BUILD=$(METAL_BUILD) SCAN_STAGE=6_final SCAN_CHAINS_FILE=$@.new $(PNR_RUN) flow/scan_chains.tcl 2>&1 | tee $(METAL_LOGS)/scan_chains.log
	mv -f $@.new $@

# the masks that the revision remakes, from the two GDS files layer by layer
MASK_CHECK = python3 flow/check_masks.py --top $(DESIGN_TOP) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(METAL_MASKS) \
    --target $(METAL_TARGET_MASKS)
check-masks: $(METAL_BUILD)/6_final.gds
	$(MASK_CHECK) --base $(METAL_START_GDS) --revision $(METAL_BUILD)/6_final.gds --report $(METAL_BUILD)/masks.txt

# the same on a copy of the revision with one standard cell moved by a site, which changes
# the layers below M1 and must fail
check-masks-bad: $(METAL_BUILD)/6_final.gds
	mkdir -p $(METAL_BUILD)/masks_bad
	$(MASK_CHECK) --move-one $(METAL_BUILD)/6_final.gds $(METAL_BUILD)/masks_bad/6_final.gds --report /dev/null
	! $(MASK_CHECK) --base $(METAL_START_GDS) --revision $(METAL_BUILD)/masks_bad/6_final.gds \
	    --report $(METAL_BUILD)/masks_bad/masks.txt > $(METAL_BUILD)/masks_bad/check.log 2>&1
	grep -q 'check: FAIL  masks: held layers differ: .*Gate' $(METAL_BUILD)/masks_bad/check.log
	@sed -n 's/^check: FAIL  masks: /check-masks-bad: refused, as it must be: /p' $(METAL_BUILD)/masks_bad/check.log
	@echo "check-masks-bad: the moved cell was caught, as it must be"

endif

# The flow's checks, views and hand-off set on the revision's layout, with the revision's own
# sources. Its build folder holds the final stage under the flow's stage names, and make is
# told that these are up to date, so that it never rebuilds them through the flow's stages.
METAL_STAGE_FILES = $(foreach stage,$(STAGES),$(METAL_BUILD)/$(stage).odb) $(METAL_BUILD)/6_final.gds
METAL_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(METAL_STAGE_FILES)) BUILD=$(METAL_BUILD) \
    RTL_FILES="$$($(ECO_LIST) $(METAL_DESIGN) files)" BENCH_FILES="$$($(ECO_LIST) $(METAL_DESIGN) bench)" \
    SCAN=$(METAL_BUILD)/scan SCAN_CLOCKS=$(METAL_BUILD)/scan_clocks VIEWS_DIR=$(METAL_BUILD)/views XCHECK=$(METAL_BUILD)/xcheck \
    SATURATION=$(METAL_BUILD)/saturation CHECK_DEF=$(METAL_BUILD)/6_final.def CHECK_PLACED_DEF=$(BUILD)/3_place.def \
    HANDOFF=$(METAL_BUILD)/handoff HANDOFF_EXTRA=masks.txt:$(METAL_BUILD)/masks.txt \
    HANDOFF_EXTRA_GENERATOR="flow/check_masks.py (make check-masks)" \
    IR_RUN_func=build/signoff/mds-metal IR_RUN_shift=build/signoff/mds-metal-shift IR_LIMIT_PCT=2.4 \
    PICTURE_TARGET=doc/layout_metal.png

.PHONY: metal-check metal-checks metal-handoff metal-check-lef metal-ci-flow

# one of the flow's targets on the revision's layout, e.g. make metal-check CHECK=shift-sim
metal-check: $(METAL_DESIGN)
	$(METAL_MAKE) $(CHECK)

# the views are built ahead of their check
METAL_CHECKS = check-floorplan check-flow check-clocks check-scan-clocks scan-chains shift-sim xcheck views check-views
metal-checks: $(METAL_DESIGN)
	status=0; \
	for check in $(METAL_CHECKS); do \
	    $(METAL_MAKE) $$check || status=1; \
	done; \
	exit $$status

# the revision's abstract against release 1.1's committed one: size, pins, layers and shapes
metal-check-lef:
	python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(METAL_BUILD)/views/$(DESIGN_TOP).lef 2>&1 | tee $(METAL_BUILD)/check_lef.log

# the hand-off set of the revision in its own folder, after its sign-off runs, with the list of
# the masks it remakes, and its checks
metal-handoff: $(METAL_DESIGN) check-masks
	$(METAL_MAKE) handoff
	$(METAL_MAKE) check-handoff
	python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(METAL_BUILD)/handoff/$(DESIGN_TOP).lef 2>&1 | tee $(METAL_BUILD)/check_handoff_lef.log

# What CI runs on the spare base and the revision, beside release 1.1's line, stopping at the
# first failure: both layouts, their floorplan, flow and equivalence checks, and the mask check.
# Release 1.1's layout is built under a lock that its own line takes too, so that the two lines
# never build it at once.
metal-ci-flow: $(ECO_DESIGN) $(METAL_DESIGN)
	start=$$(date +%s) && \
	flock build/ci-layout.lock $(MAKE) --no-print-directory eco-layout && \
	$(MAKE) --no-print-directory spare-layout && \
	$(SPARE_MAKE) check-floorplan && \
	$(SPARE_MAKE) check-flow && \
	$(SPARE_MAKE) equiv && \
	$(MAKE) --no-print-directory metal-layout metal-synth && \
	$(METAL_MAKE) check-floorplan && \
	$(METAL_MAKE) check-flow && \
	$(METAL_MAKE) equiv && \
	$(MAKE) --no-print-directory check-masks && \
	$(MAKE) --no-print-directory check-masks-bad && \
	echo "metal-ci-flow: passed in $$(( $$(date +%s) - start )) s"
