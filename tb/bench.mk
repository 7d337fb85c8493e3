# TESTBENCH RUNS
BENCH_BUILD  = $(BUILD)/bench$(TAPS_SUFFIX)
BENCH_RUNS   = workload reset_core reset_mgmt reset_both lock phase commands windows numerics packets
BENCH_PERIOD = 0.889
# Another TAPS reaches the design and the bench through the top's macro.
BENCH_DEFINES = $(if $(TAPS_SUFFIX),KRAKOW_THP_TAPS=$(TAPS))

.PHONY: bench bench-verilator

bench: $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%:
	mkdir -p $(BENCH_BUILD)
	$(call simulate,$(BENCH_LIST),krakow_thp_tb,1,+test=$* +period_ns=$(BENCH_PERIOD),$(BENCH_BUILD)/$*.log,,$(BENCH_DEFINES))

bench-verilator:
	mkdir -p $(BENCH_BUILD)
	$(call verilate,$(BENCH_LIST),krakow_thp_tb,$(BENCH_BUILD)/verilator,,$(BENCH_DEFINES))
	status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/verilator/krakow_thp_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.verilator.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.verilator.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.verilator.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status
