# histogram saturation on the RTL; the run preloads a bin inside the design, so the bench holds it
# only under HISTOGRAM_PRELOAD and the sign-off bench, which also runs on netlists, never sees it
SATURATION = build/saturation
SATURATION_ARGS = $(MACRO_MODELS) $(XSIM_CELL_MODELS) $(BENCH_FILES) $(XSIM_DEFINE)HISTOGRAM_PRELOAD +test=saturation +period_ns=0.8333
.PHONY: saturation saturation-bad

saturation:
	@mkdir -p $(SATURATION)
	@start=$$(date +%s); \
	$(XSIM_RUN) --top mds_tb $(RTL_FILES) $(SATURATION_ARGS) > $(SATURATION)/saturation.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep 'ns: read ' $(SATURATION)/saturation.log | sed 's/^[0-9.]* ns: /    /'; \
	if [ $$status -eq 0 ] && tail -n 20 $(SATURATION)/saturation.log | grep -qx 'BENCH PASS'; then \
	    echo "check: pass  saturation: BENCH PASS in $$seconds s"; \
	    echo "check: 0 failed"; \
	else \
	    echo "check: FAIL  saturation: $$(grep -m 1 -E '^BENCH (FAIL|PASS)' $(SATURATION)/saturation.log || echo "no verdict, exit $$status") in $$seconds s"; \
	    echo "check: 1 failed"; \
	    exit 1; \
	fi

# the same on a copy of the statistics unit whose bin update wraps from 65,535 to 0; it must fail
# on the bin read after the four codewords
saturation-bad:
	@rm -rf $(SATURATION)/bad && mkdir -p $(SATURATION)/bad
	sed "/lane_value == 16'hFFFF/,+1d" rtl/mds_stats.sv > $(SATURATION)/bad/mds_stats.sv
	! cmp -s rtl/mds_stats.sv $(SATURATION)/bad/mds_stats.sv
	! grep -q "16'hFFFF" $(SATURATION)/bad/mds_stats.sv
	@start=$$(date +%s); \
	$(XSIM_RUN) --top mds_tb $(subst rtl/mds_stats.sv,$(SATURATION)/bad/mds_stats.sv,$(RTL_FILES)) $(SATURATION_ARGS) \
	    > $(SATURATION)/bad/saturation.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep 'ns: read ' $(SATURATION)/bad/saturation.log | sed 's/^[0-9.]* ns: /    /'; \
	verdict=$$(grep -m 1 -E '^BENCH (FAIL|PASS)' $(SATURATION)/bad/saturation.log); \
	if echo "$$verdict" | grep -q '^BENCH FAIL mismatch: got RESPONSE .*\[bin 0 saturated at 65535 after four codewords\]'; then \
	    echo "check: pass  saturation_bad: $$verdict ($$seconds s)"; \
	    echo "check: 0 failed"; \
	else \
	    echo "check: FAIL  saturation_bad: not failed on the saturated bin: $${verdict:-no verdict} ($$seconds s)"; \
	    echo "check: 1 failed"; \
	    exit 1; \
	fi
