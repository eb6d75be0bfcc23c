# hand-off views of the final layout
export VIEWS_DIR ?= build/views
VIEW_CORNERS = ss ff
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),--liberty $(mode) $(corner) $(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEW_LOGS = $(VIEWS_DIR)/logs

.PHONY: views check-views check-views-bad ir-maps
views: $(BUILD)/6_final.odb
	mkdir -p $(VIEW_LOGS)
	for part in lef netlist; do \
	    start=$$(date +%s); \
	    VIEWS_PART=$$part $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/$$part.log 2>&1 || { tail $(VIEW_LOGS)/$$part.log; exit 1; }; \
	    echo "views: $$part in $$(( $$(date +%s) - start )) s"; \
	done
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        start=$$(date +%s); \
	        VIEWS_PART=$$corner VIEWS_MODE=$$mode $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/$${mode}_$$corner.log 2>&1 \
	            || { tail $(VIEW_LOGS)/$${mode}_$$corner.log; exit 1; }; \
	        echo "views: $$mode $$corner in $$(( $$(date +%s) - start )) s"; \
	    done; \
	done

CHECK_VIEWS = python3 flow/check_views.py --rtl rtl/$(DESIGN_TOP).sv --top $(DESIGN_TOP) --def $(BUILD)/6_final.def

check-views:
	mkdir -p $(VIEW_LOGS)
	$(CHECK_VIEWS) --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_LIBS) 2>&1 | tee $(VIEW_LOGS)/check_views.log

# The same check on a LEF without the bm_valid pin and on a fast functional model that
# carries the slow one's tables under the fast header, as a session with both corners loaded
# writes it. It must fail on exactly those two items.
VIEWS_BAD = $(VIEWS_DIR)/bad
check-views-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed '/^  PIN bm_valid$$/,/^  END bm_valid$$/d' $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(VIEWS_BAD)/$(DESIGN_TOP).lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_BAD)/$(DESIGN_TOP).lef
	fast=$(VIEWS_DIR)/$(DESIGN_TOP)_func_ff.lib; \
	sed -e 's/$(DESIGN_TOP)_func_ss/$(DESIGN_TOP)_func_ff/' \
	    -e "s/^  nom_voltage : .*/$$(grep -m1 '^  nom_voltage' $$fast)/" \
	    -e "s/^  nom_temperature : .*/$$(grep -m1 '^  nom_temperature' $$fast)/" \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib > $(VIEWS_BAD)/$(DESIGN_TOP)_func_ff.lib
	! $(CHECK_VIEWS) --lef $(VIEWS_BAD)/$(DESIGN_TOP).lef \
	    $(subst $(VIEWS_DIR)/$(DESIGN_TOP)_func_ff.lib,$(VIEWS_BAD)/$(DESIGN_TOP)_func_ff.lib,$(VIEW_LIBS)) \
	    > $(VIEW_LOGS)/check_views_bad.log 2>&1
	grep '^check: FAIL' $(VIEW_LOGS)/check_views_bad.log | tee $(VIEWS_BAD)/failures.txt
	grep -q 'FAIL  lef_pins: .*missing bm_valid' $(VIEWS_BAD)/failures.txt
	grep -q 'FAIL  ff_below_ss_func: ' $(VIEWS_BAD)/failures.txt
	test $$(wc -l < $(VIEWS_BAD)/failures.txt) -eq 2
	@echo "check-views-bad: the check failed on the mutated views, as it must"

# IR maps of a sign-off IR run, e.g. make ir-maps IR_DIR=build/signoff/ir_func MODE=func
IR_DIR ?= build/signoff/ir_$(MODE)
MODE ?= func
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(notdir $(BUILD)).limits.toml)
ir-maps:
	mkdir -p $(VIEWS_DIR)
	python3 flow/ir_map.py --ir-dir $(IR_DIR) --mode $(MODE) --def $(BUILD)/6_final.def --out $(VIEWS_DIR) \
	    --top $(DESIGN_TOP) $(if $(IR_LIMIT_PCT),--limit-pct $(IR_LIMIT_PCT))
