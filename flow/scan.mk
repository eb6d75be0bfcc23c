include $(TOOLS_DIR)/scan_sim.mk

SCAN = build/scan
SCAN_STAGE ?= 6_final
SCAN_CHAINS = $(SCAN)/mds_scan_chains.txt
VIEWS_COMMITTED ?= views
SCAN_CHAINS_VIEW = $(VIEWS_COMMITTED)/mds_scan_chains.txt

.PHONY: scan-chains scan-chains-bad scan-chains-update shift-sim shift-sim-bad

# chain and phase description, traced on the final database
$(SCAN_CHAINS): $(BUILD)/$(SCAN_STAGE).odb $(FLOW_DIR)/scan_chains.tcl
	mkdir -p $(SCAN)
	SCAN_STAGE=$(SCAN_STAGE) SCAN_CHAINS_FILE=$@.new $(PNR_RUN) $(FLOW_DIR)/scan_chains.tcl 2>&1 | tee $(SCAN)/scan_chains.log
	mv -f $@.new $@

# the committed description must be the one that the current database gives; $(1): the copy
define compare_chains
if cmp -s $(SCAN_CHAINS) $(1); then \
    echo "check: pass  scan_chains_view: $(1) equals the trace of $(BUILD)/$(SCAN_STAGE).odb"; \
    echo "check: 0 failed"; \
else \
    diff $(1) $(SCAN_CHAINS) | head -n 20; \
    echo "check: FAIL  scan_chains_view: $(1) is not the trace of $(BUILD)/$(SCAN_STAGE).odb (make scan-chains-update)"; \
    echo "check: 1 failed"; \
    exit 1; \
fi
endef

scan-chains: $(SCAN_CHAINS)
	@$(call compare_chains,$(SCAN_CHAINS_VIEW))

# the same on a copy of the committed description with two registers of chain 0 swapped
scan-chains-bad: $(SCAN_CHAINS)
	mkdir -p $(SCAN)/bad
	awk '/^chain +0$$/ { chain = 1 } chain && $$1 == "1" { held = $$0; next } chain && $$1 == "2" { print; print held; chain = 0; next } { print }' \
	    $(SCAN_CHAINS_VIEW) > $(SCAN)/bad/mds_scan_chains.txt
	! cmp -s $(SCAN_CHAINS_VIEW) $(SCAN)/bad/mds_scan_chains.txt
	! ( $(call compare_chains,$(SCAN)/bad/mds_scan_chains.txt) ) > $(SCAN)/bad/scan_chains.log 2>&1
	grep '^check: FAIL  scan_chains_view:' $(SCAN)/bad/scan_chains.log
	@echo "scan-chains-bad: the altered description was refused, as it must be"

scan-chains-update: $(SCAN_CHAINS)
	mkdir -p $(dir $(SCAN_CHAINS_VIEW))
	cp $(SCAN_CHAINS) $(SCAN_CHAINS_VIEW)

# The kit models its cells in the regular threshold flavour only. The low and super-low
# flavours have the same functions, so run-time copies of the models take their names.
SCAN_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CELL_MODELS = $(SCAN_KIT_MODELS) $(SCAN)/cells/asap7_L.v $(SCAN)/cells/asap7_SL.v
SCAN_SRAM_MODELS = $(foreach macro,$(MACROS),macros/$(macro).sv)

$(SCAN)/cells/asap7_%.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SCAN_KIT_MODELS) > $@

# shift through all 24 chains of a netlist from an unknown start; $(1): netlist, $(2): log,
# $(3): chain description
SCAN_SIM_LIMIT_S ?= 900
SCAN_SEED ?= 1
define shift_sim
/usr/bin/time -f '%e s, %M kB' -o $(2).time timeout $(SCAN_SIM_LIMIT_S) \
    $(SCAN_SIM_RUN) --top scan_tb tb/scan/scan_tb.sv $(1) $(SCAN_SRAM_MODELS) $(SCAN_CELL_MODELS) \
    +chains=$(3) +seed=$(SCAN_SEED) > $(2) 2>&1
endef

shift-sim: $(SCAN_CHAINS) $(BUILD)/6_final.v $(SCAN_CELL_MODELS)
	status=0; \
	$(call shift_sim,$(BUILD)/6_final.v,$(SCAN)/shift_sim.log,$(SCAN_CHAINS)) || status=$$?; \
	grep '^check:' $(SCAN)/shift_sim.log; \
	echo "shift-sim: simulator exit $$status, $$(tail -n 1 $(SCAN)/shift_sim.log.time)"; \
	if [ $$status -eq 124 ]; then echo "check: FAIL  shift_sim_time: no end within $(SCAN_SIM_LIMIT_S) s"; fi; \
	test $$status -eq 0 && test $$(grep -c '^check: pass  chain_' $(SCAN)/shift_sim.log) -eq 24 \
	    && grep -qx 'check: 0 failed' $(SCAN)/shift_sim.log

# The same on a copy of the netlist in which two neighbours of one chain have their SI
# nets swapped, which shortens that chain by one, and on the real netlist with a
# description that gives another chain one register more. Exactly those chains must fail.
SCAN_BAD_CHAIN = 9
SCAN_BAD_POSITION = 100
SCAN_BAD_LENGTH_CHAIN = 3
SCAN_BAD = $(SCAN)/bad
shift-sim-bad: $(SCAN_CHAINS) $(BUILD)/6_final.v $(SCAN_CELL_MODELS)
	mkdir -p $(SCAN_BAD)
	python3 tb/scan/swap_si.py $(BUILD)/6_final.v $(SCAN_CHAINS) $(SCAN_BAD_CHAIN) $(SCAN_BAD_POSITION) $(SCAN_BAD)/6_final.v
	! cmp -s $(BUILD)/6_final.v $(SCAN_BAD)/6_final.v
	! $(call shift_sim,$(SCAN_BAD)/6_final.v,$(SCAN_BAD)/shift_sim.log,$(SCAN_CHAINS))
	grep '^check: FAIL' $(SCAN_BAD)/shift_sim.log
	grep -q '^check: FAIL  chain_$(SCAN_BAD_CHAIN): .* mismatches' $(SCAN_BAD)/shift_sim.log
	test $$(grep -c '^check: pass  chain_' $(SCAN_BAD)/shift_sim.log) -eq 23
	grep -qx 'check: 1 failed' $(SCAN_BAD)/shift_sim.log
	awk '/^chain +$(SCAN_BAD_LENGTH_CHAIN)$$/ { chain = 1 } chain && $$1 == "length" { $$0 = sprintf("length      %d", $$2 + 1); chain = 0 } { print }' \
	    $(SCAN_CHAINS) > $(SCAN_BAD)/mds_scan_chains.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_BAD)/mds_scan_chains.txt
	! $(call shift_sim,$(BUILD)/6_final.v,$(SCAN_BAD)/shift_sim_length.log,$(SCAN_BAD)/mds_scan_chains.txt)
	grep '^check: FAIL' $(SCAN_BAD)/shift_sim_length.log
	grep -q '^check: FAIL  chain_$(SCAN_BAD_LENGTH_CHAIN): .* mismatches' $(SCAN_BAD)/shift_sim_length.log
	test $$(grep -c '^check: pass  chain_' $(SCAN_BAD)/shift_sim_length.log) -eq 23
	grep -qx 'check: 1 failed' $(SCAN_BAD)/shift_sim_length.log
	@echo "shift-sim-bad: the swapped chain and the wrong length failed and nothing else, as they must"
