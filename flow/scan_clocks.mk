SCAN_CLOCKS = build/scan_clocks
SCAN_CLOCKS_DEF ?= $(BUILD)/6_final.def

.PHONY: check-scan-clocks check-scan-clocks-bad

# chains, and the clock of every scan register, lockup latch and SRAM, on the final layout
check-scan-clocks: $(SCAN_CLOCKS_DEF)
	@mkdir -p $(SCAN_CLOCKS)
	status=0; start=$$(date +%s); \
	CHECK_DEF=$(SCAN_CLOCKS_DEF) $(CHECK_RUN) $(FLOW_DIR)/check_scan_clocks.tcl > $(SCAN_CLOCKS)/check_scan_clocks.log 2>&1 || status=1; \
	grep '^check:' $(SCAN_CLOCKS)/check_scan_clocks.log || status=1; \
	grep -qx 'check: 0 failed' $(SCAN_CLOCKS)/check_scan_clocks.log || status=1; \
	echo "check-scan-clocks: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The same on a copy of the final layout in which the first register of chain 8 (group 1)
# is clocked from the leaf net of the first register of chain 14 (group 2), and the last
# register of chain 15 has lost its scan input. The check must fail on exactly those two.
# The names go through the environment because awk would drop the backslashes of a -v value.
SCAN_CLOCKS_BAD_DEF = $(SCAN_CLOCKS)/bad.def
check-scan-clocks-bad: $(SCAN_CLOCKS_DEF) $(BUILD)/scan_chains.txt
	@mkdir -p $(SCAN_CLOCKS)
	export MOVED=$$(awk '$$1 == 8 {print $$5}' $(BUILD)/scan_chains.txt); \
	export HOST=$$(awk '$$1 == 14 {print $$5}' $(BUILD)/scan_chains.txt); \
	export CUT=$$(awk '$$1 == 15 {print $$7}' $(BUILD)/scan_chains.txt); \
	test -n "$$MOVED" -a -n "$$HOST" -a -n "$$CUT" || { echo "check-scan-clocks-bad: no chains in $(BUILD)/scan_chains.txt"; exit 1; }; \
	awk 'BEGIN { moved = "( " ENVIRON["MOVED"] " CLK )"; host = "( " ENVIRON["HOST"] " CLK )"; cut = "( " ENVIRON["CUT"] " SI )" } \
	    /^NETS / { nets = 1 } \
	    nets && (at = index($$0, moved)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(moved)); removed++ } \
	    nets && (at = index($$0, host)) { $$0 = substr($$0, 1, at - 1) host " " moved substr($$0, at + length(host)); added++ } \
	    nets && (at = index($$0, cut)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(cut)); cuts++ } \
	    { print } \
	    END { if (removed != 1 || added != 1 || cuts != 1) { print "mutation missed: " removed + 0 " " added + 0 " " cuts + 0 > "/dev/stderr"; exit 1 } }' \
	    $(SCAN_CLOCKS_DEF) > $(SCAN_CLOCKS_BAD_DEF) || exit 1; \
	! CHECK_DEF=$(SCAN_CLOCKS_BAD_DEF) $(CHECK_RUN) $(FLOW_DIR)/check_scan_clocks.tcl > $(SCAN_CLOCKS)/check_scan_clocks_bad.log 2>&1 || exit 1; \
	grep '^check: FAIL' $(SCAN_CLOCKS)/check_scan_clocks_bad.log | tee $(SCAN_CLOCKS)/bad_failures.txt; \
	grep -qx 'check: 2 failed' $(SCAN_CLOCKS)/check_scan_clocks_bad.log || { echo "check-scan-clocks-bad: not exactly two failures"; exit 1; }; \
	grep '^check: FAIL  scan_clock_group1: 1 of ' $(SCAN_CLOCKS)/bad_failures.txt | grep -qF "$$MOVED on scan_root_clk_2_mux" \
	    || { echo "check-scan-clocks-bad: the moved clock pin was not caught"; exit 1; }; \
	grep '^check: FAIL  scan_chain_15: ' $(SCAN_CLOCKS)/bad_failures.txt | grep -qF "$$CUT has no net on its scan input" \
	    || { echo "check-scan-clocks-bad: the cut scan input was not caught"; exit 1; }
	@echo "check-scan-clocks-bad: the check failed on the mutated layout, as it must"
