# spare cells on a grade's own routed layout, in a folder of its own; the 1.2 GHz grade's
# unless the speed grade's line sets the folders and settings
SPARE_BUILD ?= build/spare
SPARE_START ?= $(BUILD)/6_final.odb
SPARE_START_DEF = $(basename $(SPARE_START)).def
SPARE_SETTINGS ?= flow/spares.toml
SPARE_LOGS = $(SPARE_BUILD)/logs

SPARE_RUN = BUILD=$(SPARE_BUILD) SPARE_START=$(SPARE_START) $(PNR_RUN) flow/spare.tcl

.PHONY: spare-layout spare-plan spare-check spare-checks

# The rules stand only outside the flow's own runs on the spare folder, such as its checks,
# where the flow's rules for the same stage names apply and nothing is built.
ifneq ($(abspath $(BUILD)),$(abspath $(SPARE_BUILD)))

spare-layout: $(SPARE_BUILD)/6_final.gds $(SPARE_BUILD)/mds_scan_chains.txt $(SPARE_BUILD)/bumps.toml $(SPARE_BUILD)/scan_chains.txt
spare-plan: $(SPARE_BUILD)/spare_groups.txt

# A stage is redone when the content of its inputs changes, as in the main flow.
define spare_stage_sum
$(SPARE_BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(SPARE_LOGS) $(SPARE_BUILD)/reports
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; for file in $(2); do echo "$$$$file $$$$(sha256sum < $$$$file)"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# The start is the routed layout with its GDS, so that the grade's flow has finished before
# the plan reads it; the speed grade's line builds its own start first.
$(SPARE_BUILD)/spare_1_plan.sum $(SPARE_BUILD)/spare_2_place.sum: $(basename $(SPARE_START)).gds

# the final stage writes the start's database and DEF before its GDS
$(SPARE_START) $(SPARE_START_DEF): $(basename $(SPARE_START)).gds ;

# the groups and their checks, from the start's DEF
$(eval $(call spare_stage_sum,spare_1_plan,flow/spare_plan.py $(SPARE_SETTINGS) $(SPARE_START_DEF),$(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(FAST_LIB_FILES)))
$(SPARE_BUILD)/spare_groups.txt: $(SPARE_BUILD)/spare_1_plan.sum
	python3 flow/spare_plan.py --def $(SPARE_START_DEF) --lef $(SC_LEFS) $(MACRO_LEFS) \
	    --slow-liberty $(LIB_FILES) --fast-liberty $(FAST_LIB_FILES) --settings $(SPARE_SETTINGS) \
	    --groups $@ --report $(SPARE_BUILD)/spare_plan.txt 2>&1 | tee $(SPARE_LOGS)/spare_1_plan.log

SPARE_COMMON = flow/spare.tcl $(SPARE_BUILD)/spare_groups.txt $(PNR_COMMON)

$(eval $(call spare_stage_sum,spare_2_place,$(SPARE_COMMON) $(SPARE_START),$(PNR_VARS)))
$(SPARE_BUILD)/spare_2_place.odb: $(SPARE_BUILD)/spare_2_place.sum
	SPARE_STAGE=place $(SPARE_RUN) 2>&1 | tee $(SPARE_LOGS)/spare_2_place.log

$(eval $(call spare_stage_sum,spare_3_route,$(SPARE_COMMON) $(SPARE_BUILD)/spare_2_place.odb,$(PNR_VARS)))
$(SPARE_BUILD)/spare_3_route.odb: $(SPARE_BUILD)/spare_3_route.sum
	SPARE_STAGE=route $(SPARE_RUN) 2>&1 | tee $(SPARE_LOGS)/spare_3_route.log

$(eval $(call spare_stage_sum,6_final,$(SPARE_COMMON) flow/merge_gds.py $(SPARE_BUILD)/spare_3_route.odb,$(PNR_VARS) $(SC_GDS)))
$(SPARE_BUILD)/6_final.odb: $(SPARE_BUILD)/6_final.sum
	SPARE_STAGE=final $(SPARE_RUN) 2>&1 | tee $(SPARE_LOGS)/6_final.log

$(SPARE_BUILD)/6_final.gds: $(SPARE_BUILD)/6_final.odb
	$(GDS_RUN) flow/merge_gds.py -rd def_file=$(SPARE_BUILD)/6_final.def -rd gds_file=$@ 2>&1 | tee $(SPARE_LOGS)/6_gds.log

# the bump feed points and the chain order of the start, whose power grid and chains stay as they are
$(SPARE_BUILD)/bumps.toml $(SPARE_BUILD)/scan_chains.txt: $(SPARE_BUILD)/%: $(dir $(SPARE_START))%
	cp $< $@

# the chain description traced again from the final layout
$(SPARE_BUILD)/mds_scan_chains.txt: $(SPARE_BUILD)/6_final.odb flow/scan_chains.tcl
	BUILD=$(SPARE_BUILD) SCAN_STAGE=6_final SCAN_CHAINS_FILE=$@.new $(PNR_RUN) flow/scan_chains.tcl 2>&1 | tee $(SPARE_LOGS)/scan_chains.log
	mv -f $@.new $@
endif

# The flow's checks, views and hand-off set on the 1.2 GHz layout with spares. Its build folder
# holds the final stage under the flow's stage names, and make is told that these are up to
# date, so that it never rebuilds them through the flow's own stages. Equivalence takes the
# synthesis stages of the start's run, and utilization is judged on the start's placement.
SPARE_STAGE_FILES = $(foreach stage,$(STAGES),$(SPARE_BUILD)/$(stage).odb) $(SPARE_BUILD)/6_final.gds
SPARE_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(SPARE_STAGE_FILES)) BUILD=$(SPARE_BUILD) \
    SCAN=$(SPARE_BUILD)/scan SCAN_CLOCKS=$(SPARE_BUILD)/scan_clocks VIEWS_DIR=$(SPARE_BUILD)/views XCHECK=$(SPARE_BUILD)/xcheck \
    SATURATION=$(SPARE_BUILD)/saturation CHECK_DEF=$(SPARE_BUILD)/6_final.def CHECK_PLACED_DEF=$(BUILD)/3_place.def \
    SYNTH_STAGES=$(BUILD)/synth_stages HANDOFF=$(SPARE_BUILD)/handoff IR_RUN_func=build/signoff/mds IR_RUN_shift=build/signoff/mds-shift \
    IR_LIMIT_PCT=2.4 PICTURE_TARGET=doc/layout.png

# one of the flow's targets on the spare layout, e.g. make spare-check CHECK=shift-sim
spare-check:
	$(SPARE_MAKE) $(CHECK)

# the views are built ahead of their check
SPARE_CHECKS = check-floorplan check-flow check-clocks check-scan-clocks scan-chains shift-sim views check-views
spare-checks:
	status=0; \
	for check in $(SPARE_CHECKS); do \
	    $(SPARE_MAKE) $$check || status=1; \
	done; \
	exit $$status

# the floorplan check on a copy of the routed layout with one signal wire moved to M8, which
# must fail routing_layers; on a placed layout the item has no wires to judge
.PHONY: spare-floorplan-bad
spare-floorplan-bad:
	mkdir -p $(SPARE_BUILD)/floorplan_bad
	awk '/^NETS / { nets = 1 } nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 } { print }' \
	    $(SPARE_BUILD)/6_final.def > $(SPARE_BUILD)/floorplan_bad/6_final.def
	! cmp -s $(SPARE_BUILD)/6_final.def $(SPARE_BUILD)/floorplan_bad/6_final.def
	! $(SPARE_MAKE) check-floorplan CHECK_DEF=$(SPARE_BUILD)/floorplan_bad/6_final.def > $(SPARE_BUILD)/floorplan_bad/check.log 2>&1
	grep 'FAIL  routing_layers: 1 signal wire shapes above M7' $(SPARE_BUILD)/floorplan_bad/check.log
	@echo "spare-floorplan-bad: the wire above M7 was caught, as it must be"

# the hand-off set in its own folder, after the sign-off runs, and its checks, the abstract
# against the committed one among them
.PHONY: spare-handoff
spare-handoff:
	$(SPARE_MAKE) handoff
	$(SPARE_MAKE) check-handoff
	python3 fast/check_lef.py views/$(DESIGN_TOP).lef $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef 2>&1 | tee $(SPARE_BUILD)/check_handoff_lef.log
