SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

export FLOW_THREADS ?= 4
export DESIGN_TOP ?= mds_top
export BUILD ?= build/mds

# sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

# The bench that ships is the committed bench with the patches that extend it, applied in a
# copy whose description names the copy's bench and the RTL of rtl/. The copy is made again when
# a patch or a bench file changes in content.
SRC = build/mds/src
SRC_DESIGN = $(SRC)/design.json
BENCH_PATCHES = eco/tb.patch eco/metal/tb.patch tb/repair/revision.patch tb/repair/bench_cases.patch
SRC_INPUTS = design.json $(wildcard tb/*.sv tb/*.svh) $(BENCH_PATCHES)
$(SRC)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(SRC_DESIGN): $(SRC)/src.sum
	rm -rf $(SRC)/tb $(SRC_DESIGN)
	cp -r design.json tb $(SRC)/
	for patch in $(BENCH_PATCHES); do \
	    patch -d $(SRC) -p1 --forward --no-backup-if-mismatch < $$patch > /dev/null || exit 1; \
	done
	python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $(SRC)

.PHONY: src
src: $(SRC_DESIGN)

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = R L SL
VT_NAMES = RVT LVT SLVT
export LIB_FILES = $(foreach vt,$(VT_NAMES),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export FAST_LIB_FILES = $(foreach vt,$(VT_NAMES),$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SC_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# synthesis
export FLOW_DIR ?= flow
# Assigned rather than defaulted: an exported default reaches a sub-make through the
# environment and would keep the calling make's flow folder there.
export SYNTH_SDC = $(FLOW_DIR)/constraints/mds_func.sdc
export SYNTH_EFFORT ?= medium
# parameter overrides, empty for the design as planned
export SYNTH_PARAMETERS ?=
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DHL* DLL*
# layout: sizes and thresholds free, scan flops included
export PNR_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DHL* DLL*

export SYNTH_NETLIST = $(BUILD)/1_synth.v
export SYNTH_REPORTS = $(BUILD)/reports
export SYNTH_STAGES = $(BUILD)/synth_stages

LOGS = $(BUILD)/logs

.PHONY: synth floorplan place cts route finish picture check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds

# A stage is redone when the content of its inputs changes: its .sum file holds a hash of
# them and is rewritten only when that hash moves, so make sees a new date only then.
define stage_sum
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(SYNTH_REPORTS)
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; for file in $(2); do echo "$$$$file $$$$(sha256sum < $$$$file)"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

SYNTH_VARS = $(DESIGN_TOP) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH_EFFORT) $(SYNTH_PARAMETERS)
$(eval $(call stage_sum,1_synth,$(TOOLS_DIR)/synth.tcl $(SYNTH_SDC) $(RTL_FILES),$(SYNTH_VARS)))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log

PNR_COMMON = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/constraints/mds_flow.sdc $(FLOW_DIR)/constraints/mds_func.sdc
PNR_VARS = $(DESIGN_TOP) $(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) $(SC_LEFS) $(MACRO_LEFS) $(PNR_DONT_USE_CELLS)

$(eval $(call stage_sum,2_1_floorplan,$(FLOW_DIR)/floorplan.tcl $(PNR_COMMON) $(BUILD)/1_synth.v,$(PNR_VARS)))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.sum
	$(PNR_RUN) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(eval $(call stage_sum,2_2_scan,$(FLOW_DIR)/scan_swap.tcl $(PNR_COMMON) $(BUILD)/2_1_floorplan.odb,$(PNR_VARS)))
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.sum
	$(PNR_RUN) $(FLOW_DIR)/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

$(eval $(call stage_sum,2_3_pdn,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/bumps.tcl $(PNR_COMMON) $(BUILD)/2_2_scan.odb,$(PNR_VARS)))
$(BUILD)/2_3_pdn.odb: $(BUILD)/2_3_pdn.sum
	$(PNR_RUN) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

$(eval $(call stage_sum,3_place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(PNR_COMMON) $(BUILD)/2_3_pdn.odb,$(PNR_VARS)))
$(BUILD)/3_place.odb: $(BUILD)/3_place.sum
	$(PNR_RUN) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(eval $(call stage_sum,4_cts,$(FLOW_DIR)/cts.tcl $(PNR_COMMON) $(BUILD)/3_place.odb,$(PNR_VARS)))
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sum
	$(PNR_RUN) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(eval $(call stage_sum,5_route,$(FLOW_DIR)/route.tcl $(ROUTED_REPAIR) $(PNR_COMMON) $(BUILD)/4_cts.odb,$(PNR_VARS)))
$(BUILD)/5_route.odb: $(BUILD)/5_route.sum
	$(PNR_RUN) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/5_route.log

$(eval $(call stage_sum,6_final,$(FLOW_DIR)/finish.tcl flow/merge_gds.py $(PNR_COMMON) $(BUILD)/5_route.odb,$(PNR_VARS) $(SC_GDS)))
$(BUILD)/6_final.gds: $(BUILD)/6_final.sum
	$(PNR_RUN) $(FLOW_DIR)/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(GDS_RUN) flow/merge_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ 2>&1 | tee $(LOGS)/6_gds.log

# floorplan and scan targets on the placed design; assigned, as SYNTH_SDC is, so that a
# sub-make checks its own build folder
export CHECK_DEF = $(BUILD)/3_place.def
check-floorplan: $(BUILD)/3_place.odb
	$(CHECK_RUN) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a copy of the placed design with one macro turned by 90 degrees, rc_valid
# moved to the east edge, the scan enable cut off, and rows across the whole die at its south
# and north edges, which widen the core to the die (54.5%) and must fail utilization.
check-floorplan-bad: $(BUILD)/3_place.odb
	east=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) .*/\1/p' $(BUILD)/3_place.def); \
	sed -e '/u_llr.u_mem0.u_macro fakeram_256x128/s/) N ;/) W ;/' \
	    -e "/^ *- rc_valid + NET/,/;\$$/s/FIXED ( [0-9]* /FIXED ( $$((east - 120)) /" \
	    -e '0,/( [^ ]* SE )/s/( [^ ]* SE )//' \
	    -e '0,/^ROW /s/^ROW .*/ROW ROW_WIDE asap7sc7p5t 0 0 N DO 5888 BY 1 STEP 54 0 ;\nROW ROW_TOP asap7sc7p5t 0 198450 N DO 5888 BY 1 STEP 54 0 ;\n&/' $(BUILD)/3_place.def > $(BUILD)/check_bad.def
	! CHECK_DEF=$(BUILD)/check_bad.def CHECK_PENDING=/dev/null $(CHECK_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q 'FAIL  macro_orientation: u_llr.u_mem0.u_macro R90' $(LOGS)/check_floorplan_bad.log
	grep -q 'FAIL  pin_sides: rc_valid on east' $(LOGS)/check_floorplan_bad.log
	grep -q 'FAIL  scan_enable: .* from nothing' $(LOGS)/check_floorplan_bad.log
	grep -q 'FAIL  utilization: ' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the mutated layout, as it must"

# layout picture, and the congestion map once routed; drawn large so that cells show, then
# scaled down for the documents, where the layouts with spares draw theirs
PICTURE_DEF ?= $(BUILD)/6_final.def
PICTURE_WIDTH = 640
PICTURE_TARGET ?= $(BUILD)/layout.png
.PHONY: picture-congestion
picture: $(BUILD)/6_final.odb
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(BUILD)/layout_full.png $(VIEW_RUN) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	$(GDS_RUN) flow/picture_scale.py -rd source=$(BUILD)/layout_full.png -rd target=$(PICTURE_TARGET) -rd width=$(PICTURE_WIDTH)

picture-congestion: $(BUILD)/5_route.odb
	PICTURE_DEF=$(BUILD)/5_1_grt.def PICTURE_PNG=$(BUILD)/congestion_full.png $(VIEW_RUN) $(FLOW_DIR)/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log
	$(GDS_RUN) flow/picture_scale.py -rd source=$(BUILD)/congestion_full.png -rd target=doc/congestion.png -rd width=$(PICTURE_WIDTH)

# the README's small copy of the 1.2 GHz layout's picture (make spare-check CHECK=picture), in
# a palette of 256 colours
.PHONY: readme-picture
readme-picture:
	$(GDS_RUN) flow/picture_scale.py -rd source=doc/layout.png -rd target=doc/layout_small.png -rd width=320 -rd palette=1

# the IR maps of the 1.2 GHz hand-off set in both modes, for the documents
.PHONY: ir-pictures
ir-pictures:
	for mode in func shift; do \
	    for net in VDD VSS; do \
	        cp $(SPARE_BUILD)/views/$(DESIGN_TOP)_ir_$${mode}_$$net.png doc/ir_$${mode}_$$net.png || exit 1; \
	    done; \
	done

# a script of one's own in the flow's environment, such as a report on a saved stage
.PHONY: pnr-script
pnr-script:
	$(PNR_RUN) $(SCRIPT)

# a saved stage timed in each sign-off mode from that mode's own constraints
REPORT_STAGE ?= 3_place
.PHONY: timing-modes
timing-modes: $(BUILD)/$(REPORT_STAGE).odb
	for mode in func shift; do \
	    REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode $(PNR_RUN) $(FLOW_DIR)/report_modes.tcl 2>&1 | tee $(LOGS)/$(REPORT_STAGE)_$$mode.log | grep '^timing:'; \
	done

# flow check on the furthest stage: layout items once, then timing in each sign-off mode;
# every part runs, and the target fails if any item failed
CHECK_FLOW_PARTS = layout func shift
STAGES = 2_1_floorplan 2_2_scan 2_3_pdn 3_place 4_cts 5_route 6_final
.PHONY: check-flow check-flow-bad
check-flow:
	status=0; \
	for part in $(CHECK_FLOW_PARTS); do \
	    CHECK_PART=$$part $(PNR_RUN) $(FLOW_DIR)/check_flow.tcl > $(LOGS)/check_flow_$$part.log 2>&1 || status=1; \
	    grep '^check:' $(LOGS)/check_flow_$$part.log || status=1; \
	done; \
	cmp $(BUILD)/bumps.toml signoff/bumps.toml || { echo "check: FAIL  bump_sources: signoff/bumps.toml is not the flow's"; status=1; }; \
	exit $$status

# The same check on a copy of the last stage with two macros overlapping and the bm_valid
# net stripped, a router report with one short, and, on the real stage, functional
# constraints with a clock of 500 ps and a false path to a port that does not exist. Each of
# these must fail. The moved macro opens its nets, so the timing part reads the real stage.
CHECK_BAD = $(BUILD)/check_flow_bad
check-flow-bad:
	rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)/reports $(CHECK_BAD)/constraints
	MUTATED_BUILD=$(CHECK_BAD) $(PNR_RUN) $(FLOW_DIR)/check_flow_mutate.tcl > $(LOGS)/check_flow_mutate.log 2>&1
	{ cat $(BUILD)/reports/5_route_drc.rpt 2>/dev/null; printf 'violation type: Short\n\tsrcs: bm_valid net1\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n'; } > $(CHECK_BAD)/reports/5_route_drc.rpt
	sed 's/\(-name clk -period\) [0-9.]* /\1 500.0 /' $(FLOW_DIR)/constraints/mds_func.sdc > $(CHECK_BAD)/constraints/mds_func.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(CHECK_BAD)/constraints/mds_func.sdc
	cp $(FLOW_DIR)/constraints/mds_shift.sdc $(CHECK_BAD)/constraints/
	! BUILD=$(CHECK_BAD) CHECK_PART=layout CHECK_PENDING=/dev/null \
	    $(PNR_RUN) $(FLOW_DIR)/check_flow.tcl > $(LOGS)/check_flow_bad_layout.log 2>&1
	mkdir -p $(CHECK_BAD)/timing/reports
	for stage in $(STAGES); do \
	    if [ -f $(BUILD)/$$stage.odb ]; then last=$$stage; fi; \
	done; \
	ln -sf $(abspath $(BUILD))/$$last.odb $(CHECK_BAD)/timing/$$last.odb
	! BUILD=$(CHECK_BAD)/timing CHECK_PART=func CHECK_PENDING=/dev/null CHECK_CONSTRAINTS=$(CHECK_BAD)/constraints \
	    $(PNR_RUN) $(FLOW_DIR)/check_flow.tcl > $(LOGS)/check_flow_bad_func.log 2>&1
	cat $(LOGS)/check_flow_bad_layout.log $(LOGS)/check_flow_bad_func.log | grep '^check: FAIL' | tee $(CHECK_BAD)/failures.txt
	keys="flow_macros flow_unmatched_func flow_setup_func"; \
	if [ -f $(BUILD)/5_route.odb ]; then keys="$$keys flow_unrouted flow_drc"; fi; \
	for key in $$keys; do \
	    grep -q "FAIL  $$key:" $(CHECK_BAD)/failures.txt || { echo "check-flow-bad: $$key did not fail"; exit 1; }; \
	done
	@echo "check-flow-bad: the check failed on the mutated layout and constraints, as it must"

# clock tree on the final stage: insertion delay and skew per clock at each corner, and the
# area that hold repair added; the layout tool runs it, because the open timer cannot read
# the database's newer schema
CLOCK_PARTS = slow fast area
.PHONY: check-clocks check-clocks-bad
check-clocks: $(BUILD)/6_final.odb
	status=0; \
	for part in $(CLOCK_PARTS); do \
	    CLOCK_PART=$$part $(PNR_RUN) $(FLOW_DIR)/check_clocks.tcl > $(LOGS)/check_clocks_$$part.log 2>&1 || status=1; \
	    grep '^check:' $(LOGS)/check_clocks_$$part.log || status=1; \
	done; \
	exit $$status

# The same with limits of zero, which no built tree meets, so every item must fail. A limit
# of 5 ps skew was once met by the rc_clk tree (2.7 ps in run 011).
check-clocks-bad: $(BUILD)/6_final.odb
	for part in slow area; do \
	    ! CLOCK_PART=$$part CLOCK_LIMIT_PS=0 CLOCK_SKEW_LIMIT_PS=0 HOLD_AREA_LIMIT_PCT=0 \
	        $(PNR_RUN) $(FLOW_DIR)/check_clocks.tcl > $(LOGS)/check_clocks_bad_$$part.log 2>&1 || exit 1; \
	done
	for key in clock_insertion_clk clock_skew_clk clock_insertion_rc_clk clock_skew_rc_clk hold_area; do \
	    grep -h "FAIL  $$key:" $(LOGS)/check_clocks_bad_slow.log $(LOGS)/check_clocks_bad_area.log || { echo "check-clocks-bad: $$key did not fail"; exit 1; }; \
	done
	@echo "check-clocks-bad: the check failed on the tightened limits, as it must"

# histogram saturation, a run on the RTL alone with the bench that ships
include tb/saturation.mk
saturation saturation-bad: $(SRC_DESIGN)

# scan: the chain description, the shift simulation and the clock trace of every scan register
include flow/scan.mk
include flow/scan_clocks.mk

# hand-off views: LEF, a timing model for each mode and corner, SPEF, IR maps
include flow/views.mk

# constraints and taps on the placed design, scan chains stitched
.PHONY: early
early: macro-libs $(BUILD)/3_place.odb
	signoff run signoff/mds.toml -j $(FLOW_THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/signoff_early 2>&1 | tee $(LOGS)/early.log

# What CI runs on the 1.2 GHz grade, stopping at the first failure: its flow through GDS with
# the spare stage, the floorplan check at placement and on the routed layout, and every check of
# the flow on the layout with spares. The -bad targets pass only when their check fails on its
# mutated input.
.PHONY: ci-flow
ci-flow:
	start=$$(date +%s) && \
	$(MAKE) --no-print-directory spare-layout && \
	$(MAKE) --no-print-directory check-floorplan && \
	$(MAKE) --no-print-directory check-floorplan-bad && \
	$(SPARE_MAKE) check-floorplan && \
	$(MAKE) --no-print-directory spare-floorplan-bad && \
	$(SPARE_MAKE) check-flow && \
	$(SPARE_MAKE) check-flow-bad && \
	$(SPARE_MAKE) equiv && \
	$(SPARE_MAKE) equiv-bad && \
	$(MAKE) --no-print-directory early && \
	$(SPARE_MAKE) check-clocks && \
	$(SPARE_MAKE) check-clocks-bad && \
	$(SPARE_MAKE) check-scan-clocks && \
	$(SPARE_MAKE) check-scan-clocks-bad && \
	$(SPARE_MAKE) scan-chains && \
	$(SPARE_MAKE) scan-chains-bad && \
	$(SPARE_MAKE) shift-sim && \
	$(SPARE_MAKE) shift-sim-bad && \
	$(SPARE_MAKE) views && \
	$(SPARE_MAKE) check-views && \
	$(SPARE_MAKE) check-views-bad && \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# four-state check: no control output is unknown once reset has acted, with every register
# and memory starting unknown; the bench fails a run on an unknown bm_valid, bm_data or scan_out
XCHECK = build/xcheck
XCHECK_TESTS = config shift
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SRC_DESIGN))
MACRO_MODELS = $(filter-out $(XSIM_CELL_MODELS),$(wildcard macros/*.sv))
.PHONY: xcheck xcheck-bad
xcheck: $(SRC_DESIGN)
	mkdir -p $(XCHECK)
	for test in $(XCHECK_TESTS); do \
	    $(XSIM_RUN) --top mds_tb $(RTL_FILES) $(MACRO_MODELS) $(XSIM_CELL_MODELS) $(BENCH_FILES) \
	        +test=$$test +period_ns=0.8333 > $(XCHECK)/$$test.log 2>&1 || { echo "xcheck: $$test failed"; exit 1; }; \
	    tail -n 20 $(XCHECK)/$$test.log | grep -qx 'BENCH PASS' || { echo "xcheck: $$test gave no BENCH PASS"; exit 1; }; \
	    echo "xcheck: $$test passed"; \
	done

# the same on a copy of the RTL whose link output count has no reset, which must fail
xcheck-bad: $(SRC_DESIGN)
	rm -rf $(XCHECK)/bad && mkdir -p $(XCHECK)/bad
	sed '/out_count <= .0;/d' rtl/mds_merge.sv > $(XCHECK)/bad/mds_merge.sv
	! cmp -s rtl/mds_merge.sv $(XCHECK)/bad/mds_merge.sv
	! $(XSIM_RUN) --top mds_tb $(subst rtl/mds_merge.sv,$(XCHECK)/bad/mds_merge.sv,$(RTL_FILES)) $(MACRO_MODELS) \
	    $(XSIM_CELL_MODELS) $(BENCH_FILES) +test=config +period_ns=0.8333 > $(XCHECK)/bad/config.log 2>&1 \
	    || ! tail -n 20 $(XCHECK)/bad/config.log | grep -qx 'BENCH PASS'
	@echo "xcheck-bad: the unknown link output was caught, as it must be"

# generated files against their generators, and the generators' own self-tests
.PHONY: generated cases
generated:
	python3 gen/mds_code.py --check
	python3 gen/mds_code.py --selftest
	python3 model/mds_cases.py --check
	python3 model/mds_cases.py --selftest

cases:
	python3 model/mds_cases.py

# the sign-off command: sources only, every check, and what CI runs
SIGNOFF_THREADS ?= 8
.PHONY: bench signoff ci-function macro-libs

# SRAM views for sign-off without their power tables; the configuration adds each macro's
# power at the specification's figure
MACRO_LIB_COPIES = $(foreach macro,$(MACROS),$(BUILD)/macro_libs/$(macro).lib)
macro-libs: $(MACRO_LIB_COPIES)
$(BUILD)/macro_libs/%.lib: $(LIB_DIR)/%.lib flow/macro_lib.py
	@mkdir -p $(@D)
	python3 flow/macro_lib.py $< $@.new.$$$$ && mv -f $@.new.$$$$ $@

bench: macro-libs $(SRC_DESIGN)
	signoff run signoff/mds.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

# The sign-off command on the two layouts that ship, the 1.2 GHz and the 1.333 GHz grade with
# their spare cells, from a clean checkout. The grades go in two lines side by side. Each line
# builds its layout, then runs the project's own checks on it (the views and the chain
# description among them, which the functional run compares with the committed ones), the
# functional run with the release bars, under which nothing may be open, the shift
# configuration's power and drop runs, and the hand-off set with its checks. The functional
# configuration times both modes. The four-state check and the speed grade's comparison run on
# the RTL in the lines of their grades.
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_LINE_THREADS ?= 6
signoff_run = ( signoff run signoff/$(1).toml -j $(SIGNOFF_LINE_THREADS) --release || touch $(SIGNOFF_LOGS)/$(2).failed ) \
    > $(SIGNOFF_LOGS)/$(2).log 2>&1
shift_run = ( signoff run signoff/$(1).toml -j $(SIGNOFF_LINE_THREADS) --only power,ir || touch $(SIGNOFF_LOGS)/$(2).failed ) \
    > $(SIGNOFF_LOGS)/$(2).log 2>&1
step = $(1) || touch $(SIGNOFF_LOGS)/$(2).failed
signoff: macro-libs src fast-src
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.failed
	( $(call step,$(MAKE) --no-print-directory spare-layout,mds-layout); \
	  $(call step,$(MAKE) --no-print-directory check-floorplan,mds-check-floorplan); \
	  $(call step,$(MAKE) --no-print-directory spare-checks,mds-checks); \
	  $(call step,$(MAKE) --no-print-directory xcheck,xcheck); \
	  $(call signoff_run,mds,mds); \
	  $(call shift_run,mds_shift,mds-shift); \
	  $(call step,$(MAKE) --no-print-directory spare-handoff,mds-handoff) ) > $(SIGNOFF_LOGS)/mds-line.log 2>&1 & \
	( $(call step,$(MAKE) --no-print-directory fast-spare-layout,mds-fast-layout); \
	  $(call step,$(MAKE) --no-print-directory fast CHECK=check-floorplan,mds-fast-check-floorplan); \
	  $(call step,$(MAKE) --no-print-directory fast-spare-checks,mds-fast-checks); \
	  $(call step,$(MAKE) --no-print-directory fast-check-lef,mds-fast-check-lef); \
	  $(call step,$(MAKE) --no-print-directory fast-compare,fast-compare); \
	  $(call signoff_run,mds_fast,mds-fast); \
	  $(call shift_run,mds_fast_shift,mds-fast-shift); \
	  $(call step,$(MAKE) --no-print-directory fast-spare-handoff,mds-fast-handoff) ) > $(SIGNOFF_LOGS)/mds-fast-line.log 2>&1; \
	wait
	@cat $(SIGNOFF_LOGS)/mds.log $(SIGNOFF_LOGS)/mds-shift.log $(SIGNOFF_LOGS)/mds-fast.log $(SIGNOFF_LOGS)/mds-fast-shift.log \
	    | grep -h '^SIGNOFF' || true
	@grep -h '^check: FAIL\|^handoff:\|^fast-compare:' $(SIGNOFF_LOGS)/mds-line.log $(SIGNOFF_LOGS)/mds-fast-line.log || true
	@failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every run and check passed"

# the release bars on the 1.2 GHz layout, after make signoff: every check, nothing open
.PHONY: release
release: macro-libs
	signoff run signoff/mds.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/release

# the bench, coverage and mutants on the RTL
ci-function: macro-libs $(SRC_DESIGN)
	signoff run signoff/mds.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The back-pressure runs take a copy of the sources by these lists, with the bench's patches.
ECO_SRC_INPUTS = $(SRC_INPUTS) $(RTL_FILES) eco/design_paths.py
ECO_PATCHES = $(BENCH_PATCHES)
ECO_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design[sys.argv[2]]["files"] if sys.argv[2] == "bench" else design[sys.argv[2]]))'

# Every step runs, even after a failure, so that one CI log shows them all. The steps on the
# RTL and the lines of the two grades run side by side, after the speed grade's design
# description and the SRAM views are in place.
CI_FUNCTION_STEPS = generated ci-function xcheck xcheck-bad saturation saturation-bad fast-compare fast-compare-bad \
    backpressure backpressure-bad repair repair-queue-fill repair-bad repair-release-bad
CI_LAYOUT_STEPS = ci-flow
CI_FAST_STEPS = fast-ci-flow
CI_STEPS = $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_FAST_STEPS)
.PHONY: ci
ci:
	@mkdir -p build/ci-logs; rm -f build/ci-logs/*.verdict; \
	$(MAKE) --no-print-directory fast-src macro-libs > build/ci-logs/sources.log 2>&1 || { tail build/ci-logs/sources.log; exit 1; }; \
	for steps in "$(CI_FUNCTION_STEPS)" "$(CI_LAYOUT_STEPS)" "$(CI_FAST_STEPS)"; do \
	    for step in $$steps; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step > build/ci-logs/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	        echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s" > build/ci-logs/$$step.verdict; \
	    done & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    cat build/ci-logs/$$step.verdict 2>/dev/null || echo "ci: $$step FAIL, no verdict"; \
	    tail -n 15 build/ci-logs/$$step.log | sed 's/^/    /'; \
	    if grep -q ' pass in ' build/ci-logs/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
include fast/fast.mk
include flow/spare.mk
include tb/backpressure/backpressure.mk
include tb/repair/repair.mk
