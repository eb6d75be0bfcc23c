ECO_BUILD ?= build/eco
ECO_START ?= $(BUILD)/6_final.odb
ECO_NETLIST ?= $(ECO_BUILD)/1_synth.v
ECO_REGISTERS ?= eco/registers.txt
# the start's own netlist, for its register list
ECO_START_NETLIST ?= $(basename $(ECO_START)).v
ECO_LOGS = $(ECO_BUILD)/logs

# Setup repair aims the rewired registers at this slack on the flow's own extraction, which
# read release 1.0's worst path at +38.3 ps where sign-off reads +50.1 ps; at 35 ps the new
# paths land above the 41.7 ps target at sign-off, and at 20 ps they were left at +18.3 ps.
# Hold repair pads the paths that end under its margin. The density bounds the spread of new
# cells, and the rounds count repairs after routing.
ECO_SETUP_MARGIN ?= 35
ECO_HOLD_MARGIN ?= 12
ECO_PLACE_DENSITY ?= 0.9
ECO_TIMING_ROUNDS ?= 1
ECO_REPAIR ?= $(TOOLS_DIR)/hooks/eco_repair.tcl
ECO_UPDATE ?= $(TOOLS_DIR)/hooks/eco_update.tcl

ECO_RUN = BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl \
    ECO_START_CHAINS=$(ECO_BUILD)/eco_start_chains.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
    ECO_TIMING_ROUNDS=$(ECO_TIMING_ROUNDS) ECO_REPAIR=$(ECO_REPAIR) ECO_UPDATE=$(ECO_UPDATE) \
    $(PNR_RUN) flow/eco.tcl

.PHONY: eco-layout eco-edits eco-timing eco-scan-chains

# The rules stand only outside the flow's own runs on the ECO's folder, such as its checks,
# where the flow's rules for the same stage names apply and nothing is built.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

eco-layout: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/eco_report.txt $(ECO_BUILD)/mds_scan_chains.txt $(ECO_BUILD)/bumps.toml
eco-edits: $(ECO_BUILD)/eco_edits.tcl
eco-timing: $(ECO_BUILD)/eco_report.txt
eco-scan-chains: $(ECO_BUILD)/mds_scan_chains.txt

# A stage is redone when the content of its inputs changes, as in the main flow: its .sum
# file holds a hash of them and is rewritten only when that hash moves.
define eco_stage_sum
$(ECO_BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_LOGS) $(ECO_BUILD)/reports
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; for file in $(2); do echo "$$$$file $$$$(sha256sum < $$$$file)"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# cones of the changed and new registers, copied from the new netlist
$(eval $(call eco_stage_sum,eco_edits,flow/eco_cones.py $(ECO_NETLIST) $(ECO_REGISTERS) $(ECO_START_NETLIST) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),))
$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/eco_edits.sum
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --database $(ECO_START_NETLIST) --registers $(ECO_REGISTERS) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output $@ 2>&1 | tee $(ECO_LOGS)/eco_edits.log

# the start's chains as its layout holds them
$(eval $(call eco_stage_sum,eco_start_chains,flow/scan_chains.tcl $(ECO_START),))
$(ECO_BUILD)/eco_start_chains.txt: $(ECO_BUILD)/eco_start_chains.sum
	BUILD=$(patsubst %/,%,$(dir $(ECO_START))) SCAN_STAGE=$(basename $(notdir $(ECO_START))) SCAN_CHAINS_FILE=$@ \
	    $(PNR_RUN) flow/scan_chains.tcl 2>&1 | tee $(ECO_LOGS)/eco_start_chains.log

ECO_COMMON = flow/eco.tcl $(ECO_REPAIR) $(ECO_UPDATE) $(PNR_COMMON)

$(eval $(call eco_stage_sum,eco_1_netlist,$(ECO_COMMON) $(ECO_START) $(ECO_BUILD)/eco_edits.tcl,$(PNR_VARS)))
$(ECO_BUILD)/eco_1_netlist.odb: $(ECO_BUILD)/eco_1_netlist.sum
	ECO_STAGE=netlist $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_1_netlist.log

$(eval $(call eco_stage_sum,eco_1_scan,$(ECO_COMMON) $(ECO_BUILD)/eco_1_netlist.odb $(ECO_BUILD)/eco_start_chains.txt,$(PNR_VARS)))
$(ECO_BUILD)/eco_1_scan.odb: $(ECO_BUILD)/eco_1_scan.sum
	ECO_STAGE=scan $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_1_scan.log

$(eval $(call eco_stage_sum,eco_1_update,$(ECO_COMMON) $(ECO_START) $(ECO_BUILD)/eco_1_scan.odb,$(PNR_VARS)))
$(ECO_BUILD)/eco_1_update.odb: $(ECO_BUILD)/eco_1_update.sum
	ECO_STAGE=update $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_1_update.log

$(eval $(call eco_stage_sum,eco_2_place,$(ECO_COMMON) $(ECO_BUILD)/eco_1_update.odb,$(PNR_VARS) $(ECO_SETUP_MARGIN) $(ECO_PLACE_DENSITY)))
$(ECO_BUILD)/eco_2_place.odb: $(ECO_BUILD)/eco_2_place.sum
	ECO_STAGE=place $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_2_place.log

$(eval $(call eco_stage_sum,eco_3_route,$(ECO_COMMON) $(ECO_BUILD)/eco_2_place.odb,$(PNR_VARS)))
$(ECO_BUILD)/eco_3_route.odb: $(ECO_BUILD)/eco_3_route.sum
	ECO_STAGE=route $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_3_route.log

$(eval $(call eco_stage_sum,eco_4_timing,$(ECO_COMMON) $(ECO_BUILD)/eco_3_route.odb,$(PNR_VARS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_TIMING_ROUNDS)))
$(ECO_BUILD)/eco_4_timing.odb: $(ECO_BUILD)/eco_4_timing.sum
	ECO_STAGE=timing $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_4_timing.log

$(eval $(call eco_stage_sum,6_final,$(ECO_COMMON) flow/merge_gds.py $(ECO_BUILD)/eco_4_timing.odb,$(PNR_VARS) $(SC_GDS)))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.sum
	ECO_STAGE=final $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(GDS_RUN) flow/merge_gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ 2>&1 | tee $(ECO_LOGS)/6_gds.log

# the bump feed points of the start, whose power grid the ECO keeps
$(ECO_BUILD)/bumps.toml: $(dir $(ECO_START))bumps.toml
	cp $< $@

# the chain description traced again from the final layout
$(ECO_BUILD)/mds_scan_chains.txt: $(ECO_BUILD)/6_final.odb flow/scan_chains.tcl
	BUILD=$(ECO_BUILD) SCAN_STAGE=6_final SCAN_CHAINS_FILE=$@.new $(PNR_RUN) flow/scan_chains.tcl 2>&1 | tee $(ECO_LOGS)/scan_chains.log
	mv -f $@.new $@

# start and result timed in each sign-off mode on extracted wires
ECO_MODES = func shift
$(ECO_BUILD)/eco_timing_start_%.txt: $(ECO_START) flow/eco.tcl $(ECO_BUILD)/eco_edits.tcl flow/constraints/mds_%.sdc
	ECO_STAGE=mode ECO_MODE=$* ECO_LABEL=start ECO_TIMING_DB=$(ECO_START) $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_timing_start_$*.log
$(ECO_BUILD)/eco_timing_final_%.txt: $(ECO_BUILD)/6_final.odb flow/eco.tcl $(ECO_BUILD)/eco_edits.tcl flow/constraints/mds_%.sdc
	ECO_STAGE=mode ECO_MODE=$* ECO_LABEL=final ECO_TIMING_DB=$(ECO_BUILD)/6_final.odb $(ECO_RUN) 2>&1 | tee $(ECO_LOGS)/eco_timing_final_$*.log

$(ECO_BUILD)/eco_report.txt: $(ECO_BUILD)/6_final.odb $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/eco_timing_start_$(mode).txt $(ECO_BUILD)/eco_timing_final_$(mode).txt)
	cat $(ECO_BUILD)/eco_changes.txt $(filter %.txt,$^) > $@
	cat $@
endif
