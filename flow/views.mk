# hand-off views of the final layout
export VIEWS_DIR ?= build/views
VIEW_CORNERS = ss ff
VIEW_MODES = func shift
view_libs = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),--liberty $(mode) $(corner) $(1)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEW_LIBS = $(call view_libs,$(VIEWS_DIR))
VIEW_LOGS = $(VIEWS_DIR)/logs

.PHONY: views views-commit check-views check-views-bad ir-maps handoff check-handoff
views: $(BUILD)/6_final.odb
	mkdir -p $(VIEW_LOGS)
	for part in lef netlist; do \
	    start=$$(date +%s); \
	    VIEWS_PART=$$part $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEW_LOGS)/$$part.log 2>&1 || { tail $(VIEW_LOGS)/$$part.log; exit 1; }; \
	    echo "views: $$part in $$(( $$(date +%s) - start )) s"; \
	done
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        start=$$(date +%s); \
	        VIEWS_PART=$$corner VIEWS_MODE=$$mode $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEW_LOGS)/$${mode}_$$corner.log 2>&1 \
	            || { tail $(VIEW_LOGS)/$${mode}_$$corner.log; exit 1; }; \
	        echo "views: $$mode $$corner in $$(( $$(date +%s) - start )) s"; \
	    done; \
	done

# the committed copies in $(VIEWS_COMMITTED), views/ unless set: the abstract, the four timing models and the scan description
COMMITTED_VIEWS = $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode)_$(corner).lib))
views-commit: views scan-chains-update
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

# a mode's constraints read on a netlist in a layout session; $(1): netlist, $(2): SDC, $(3): log
define read_sdc
SDC_NETLIST=$(1) SDC_FILE=$(2) $(PNR_RUN) $(FLOW_DIR)/check_views_sdc.tcl > $(3) 2>&1 || echo "sdc: session ended with exit code $$?" >> $(3)
endef

CHECK_VIEWS = python3 flow/check_views.py --rtl rtl/$(DESIGN_TOP).sv --top $(DESIGN_TOP) --def $(BUILD)/6_final.def
view_sdc_logs = $(foreach mode,$(VIEW_MODES),--sdc $(mode) $(1)_$(mode).log)

check-views:
	mkdir -p $(VIEW_LOGS)
	$(foreach mode,$(VIEW_MODES),$(call read_sdc,$(BUILD)/6_final.v,$(FLOW_DIR)/constraints/mds_$(mode).sdc,$(VIEW_LOGS)/sdc_$(mode).log);)
	$(CHECK_VIEWS) --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --gds $(BUILD)/6_final.gds --netlist $(BUILD)/6_final.v \
	    --power-netlist $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v $(VIEW_LIBS) $(call view_sdc_logs,$(VIEW_LOGS)/sdc) \
	    2>&1 | tee $(VIEW_LOGS)/check_views.log

# The same check on mutated views in two runs, each of which must fail on exactly the items
# listed with it. The first run has a LEF without the bm_valid pin, which every view with
# pins then disagrees with. The second has the real LEF and a GDS with one more shape outside
# the die and an empty second top cell, a netlist with bm_ready as an output, a netlist with supplies but no VSS port, a
# fast functional model that carries the slow one's tables under the fast header (as a
# session with both corners loaded writes it), a slow functional model without scan_en,
# functional constraints with a false path to a port that does not exist, and an empty log
# of the shift constraints, as a session that died early leaves it.
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_LEF_FAILS = lef_pins netlist_ports power_netlist_ports $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),liberty_ports_$(mode)_$(corner)))
VIEWS_BAD_OTHER_FAILS = gds_box gds_top_cells netlist_ports power_netlist_ports liberty_ports_func_ss ff_below_ss_func sdc_func sdc_shift

# the items that failed in a log, against those expected; $(1): log, $(2): items
define views_failed
grep '^check: FAIL' $(1) | tee -a $(VIEWS_BAD)/failures.txt; \
diff <(sed -n 's/^check: FAIL  \([a-z0-9_]*\):.*/\1/p' $(1) | sort) <(printf '%s\n' $(2) | sort)
endef

check-views-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/lef $(VIEWS_BAD)/logs

# a LEF without bm_valid, with every other view as built
	sed '/^  PIN bm_valid$$/,/^  END bm_valid$$/d' $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(VIEWS_BAD)/lef/$(DESIGN_TOP).lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_BAD)/lef/$(DESIGN_TOP).lef
	$(foreach mode,$(VIEW_MODES),$(call read_sdc,$(BUILD)/6_final.v,$(FLOW_DIR)/constraints/mds_$(mode).sdc,$(VIEWS_BAD)/logs/sdc_$(mode).log);)
	! $(CHECK_VIEWS) --lef $(VIEWS_BAD)/lef/$(DESIGN_TOP).lef --gds $(BUILD)/6_final.gds --netlist $(BUILD)/6_final.v \
	    --power-netlist $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v $(VIEW_LIBS) $(call view_sdc_logs,$(VIEWS_BAD)/logs/sdc) \
	    > $(VIEW_LOGS)/check_views_bad_lef.log 2>&1
	$(call views_failed,$(VIEW_LOGS)/check_views_bad_lef.log,$(VIEWS_BAD_LEF_FAILS))
	grep -q 'FAIL  lef_pins: .*missing bm_valid' $(VIEW_LOGS)/check_views_bad_lef.log

# the real LEF with every other view mutated
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.cell(sys.argv[3]).shapes(layout.layer(19, 0)).insert(db.DBox(322.0, 100.0, 323.0, 101.0)); \
	    layout.create_cell("stray"); layout.write(sys.argv[2])' \
	    $(BUILD)/6_final.gds $(VIEWS_BAD)/$(DESIGN_TOP).gds $(DESIGN_TOP)
	sed 's/^ input bm_ready;$$/ output bm_ready;/' $(BUILD)/6_final.v > $(VIEWS_BAD)/$(DESIGN_TOP).v
	! cmp -s $(BUILD)/6_final.v $(VIEWS_BAD)/$(DESIGN_TOP).v
	sed -e '/^    VSS,$$/d' -e '/^ inout VSS;$$/d' $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v > $(VIEWS_BAD)/$(DESIGN_TOP)_pg.v
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v $(VIEWS_BAD)/$(DESIGN_TOP)_pg.v
	fast=$(VIEWS_DIR)/$(DESIGN_TOP)_func_ff.lib; \
	sed -e 's/$(DESIGN_TOP)_func_ss/$(DESIGN_TOP)_func_ff/' \
	    -e "s/^  nom_voltage : .*/$$(grep -m1 '^  nom_voltage' $$fast)/" \
	    -e "s/^  nom_temperature : .*/$$(grep -m1 '^  nom_temperature' $$fast)/" \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib > $(VIEWS_BAD)/$(DESIGN_TOP)_func_ff.lib
	sed '/^    pin("scan_en") {$$/,/^    }$$/d' $(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib > $(VIEWS_BAD)/$(DESIGN_TOP)_func_ss.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib $(VIEWS_BAD)/$(DESIGN_TOP)_func_ss.lib
	cp $(VIEWS_DIR)/$(DESIGN_TOP)_shift_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_shift_ff.lib $(VIEWS_BAD)/
	{ cat $(FLOW_DIR)/constraints/mds_func.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $(VIEWS_BAD)/mds_func.sdc
	$(call read_sdc,$(BUILD)/6_final.v,$(VIEWS_BAD)/mds_func.sdc,$(VIEWS_BAD)/sdc_func.log)
	: > $(VIEWS_BAD)/sdc_shift.log
	! $(CHECK_VIEWS) --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --gds $(VIEWS_BAD)/$(DESIGN_TOP).gds --netlist $(VIEWS_BAD)/$(DESIGN_TOP).v \
	    --power-netlist $(VIEWS_BAD)/$(DESIGN_TOP)_pg.v $(call view_libs,$(VIEWS_BAD)) $(call view_sdc_logs,$(VIEWS_BAD)/sdc) \
	    > $(VIEW_LOGS)/check_views_bad.log 2>&1
	$(call views_failed,$(VIEW_LOGS)/check_views_bad.log,$(VIEWS_BAD_OTHER_FAILS))
	grep -q "FAIL  sdc_func: .*port 'no_such_port' not found" $(VIEW_LOGS)/check_views_bad.log
	grep -q 'FAIL  liberty_ports_func_ss: .*missing against the LEF: scan_en' $(VIEW_LOGS)/check_views_bad.log
	@echo "check-views-bad: the check failed on the mutated views, as it must"

# IR maps of a sign-off IR run, e.g. make ir-maps IR_DIR=build/signoff/ir_func MODE=func
IR_DIR ?= build/signoff/ir_$(MODE)
MODE ?= func
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(notdir $(BUILD)).limits.toml)
ir-maps:
	mkdir -p $(VIEWS_DIR)
	python3 flow/ir_map.py --ir-dir $(IR_DIR) --mode $(MODE) --def $(BUILD)/6_final.def --out $(VIEWS_DIR) \
	    --top $(DESIGN_TOP) $(if $(IR_LIMIT_PCT),--limit-pct $(IR_LIMIT_PCT))

# The hand-off set in one folder, with a manifest. The SDC of each mode is the copy that the
# timing models were written from, without set_driving_cell, because the chip's timing reads
# it beside those models and its own drivers set the slews at the block's inputs.
HANDOFF = build/handoff
IR_RUN_func = build/signoff/mds
IR_RUN_shift = build/signoff/mds-shift

# one file of the set; $(1): its name in the set, $(2): source, $(3): generator
define handoff_file
cp $(2) $(HANDOFF)/$(1) && printf '%s\t%s\n' '$(1)' '$(3)' >> $(HANDOFF).list
endef

# The set is built from the layout as it stands: the makes below may build views, but a layout
# that they change (a stage built again through the flow's own rules) fails the target.
handoff: $(BUILD)/6_final.gds
	sha256sum $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v > $(HANDOFF).layout
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory scan-chains
	$(foreach mode,$(VIEW_MODES),$(MAKE) --no-print-directory ir-maps IR_DIR=$(IR_RUN_$(mode)) MODE=$(mode) &&) true
	sha256sum --quiet -c $(HANDOFF).layout || { echo "handoff: FAIL  the layout in $(BUILD) changed while its set was built"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF).list && mkdir -p $(HANDOFF)

	$(call handoff_file,$(DESIGN_TOP).gds,$(BUILD)/6_final.gds,flow/merge_gds.py (make finish))
	$(call handoff_file,$(DESIGN_TOP).lef,$(VIEWS_DIR)/$(DESIGN_TOP).lef,$(FLOW_DIR)/views.tcl (make views))
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	    $(call handoff_file,$(DESIGN_TOP)_$(mode)_$(corner).lib,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib,$(FLOW_DIR)/views.tcl (make views)) &&)) true
	$(call handoff_file,$(DESIGN_TOP).v,$(BUILD)/6_final.v,$(FLOW_DIR)/finish.tcl (make finish))
	$(call handoff_file,$(DESIGN_TOP)_pg.v,$(VIEWS_DIR)/$(DESIGN_TOP)_pg.v,$(FLOW_DIR)/views.tcl (make views))
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call handoff_file,$(DESIGN_TOP)_$(corner).spef,$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef,$(FLOW_DIR)/views.tcl (make views)) &&) true
	$(foreach mode,$(VIEW_MODES),\
	    $(call handoff_file,$(DESIGN_TOP)_$(mode).sdc,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc,$(FLOW_DIR)/views.tcl from $(FLOW_DIR)/constraints/mds_$(mode).sdc (make views)) &&) true
	$(call handoff_file,mds_scan_chains.txt,$(SCAN_CHAINS),$(FLOW_DIR)/scan_chains.tcl (make scan-chains))
	$(foreach mode,$(VIEW_MODES),$(foreach net,VDD VSS,$(foreach kind,png csv,\
	    $(call handoff_file,$(DESIGN_TOP)_ir_$(mode)_$(net).$(kind),$(VIEWS_DIR)/$(DESIGN_TOP)_ir_$(mode)_$(net).$(kind),flow/ir_map.py from $(IR_RUN_$(mode)) (make ir-maps)) &&))) true
	$(foreach extra,$(HANDOFF_EXTRA),\
	    $(call handoff_file,$(word 1,$(subst :, ,$(extra))),$(word 2,$(subst :, ,$(extra))),$(HANDOFF_EXTRA_GENERATOR)) &&) true

	commit=$$(git rev-parse HEAD) || exit 1; \
	changed=$$(git status --porcelain | wc -l); \
	{ echo "# generated-by: make handoff from commit $$commit"; \
	  if [ $$changed -gt 0 ]; then echo "# the work tree had $$changed uncommitted changes"; fi; \
	  printf '%-26s %10s  %-64s  %s\n' file bytes sha256 generator; \
	  while IFS=$$'\t' read -r name generator; do \
	      printf '%-26s %10s  %-64s  %s\n' $$name $$(stat -c %s $(HANDOFF)/$$name) \
	          $$(sha256sum < $(HANDOFF)/$$name | cut -c1-64) "$$generator"; \
	  done < $(HANDOFF).list; } > $(HANDOFF)/MANIFEST
	rm -f $(HANDOFF).list $(HANDOFF).layout
	@echo "handoff: $$(( $$(grep -vc '^#' $(HANDOFF)/MANIFEST) - 1 )) files in $(HANDOFF)"

# the view check on the hand-off set, its constraints read on its own netlist
check-handoff:
	mkdir -p $(VIEW_LOGS)
	$(foreach mode,$(VIEW_MODES),$(call read_sdc,$(HANDOFF)/$(DESIGN_TOP).v,$(HANDOFF)/$(DESIGN_TOP)_$(mode).sdc,$(VIEW_LOGS)/handoff_sdc_$(mode).log);)
	$(CHECK_VIEWS) --lef $(HANDOFF)/$(DESIGN_TOP).lef --gds $(HANDOFF)/$(DESIGN_TOP).gds --netlist $(HANDOFF)/$(DESIGN_TOP).v \
	    --power-netlist $(HANDOFF)/$(DESIGN_TOP)_pg.v $(call view_libs,$(HANDOFF)) $(call view_sdc_logs,$(VIEW_LOGS)/handoff_sdc) \
	    2>&1 | tee $(VIEW_LOGS)/check_handoff.log
