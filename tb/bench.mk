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
	$(call simulate,tb/bench.f,krakow_thp_tb,1,+test=$* +period_ns=$(BENCH_PERIOD),$(BENCH_BUILD)/$*.log,,$(BENCH_DEFINES))

bench-verilator:
	mkdir -p $(BENCH_BUILD)
	$(call verilate,tb/bench.f,krakow_thp_tb,$(BENCH_BUILD)/verilator,,$(BENCH_DEFINES))
	status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/verilator/krakow_thp_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.verilator.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.verilator.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.verilator.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

# RELEASE 1.4 RTL
# Today's bench on release 1.4's RTL, from its commit: bench run lock must fail on the race of design
# review finding L6, and say so in its first failure.
BENCH_BASE_DIR = $(BUILD)/bench_release14

bench-base:
	rm -rf $(BENCH_BASE_DIR) && mkdir -p $(BENCH_BASE_DIR)
	git archive $(BASE_COMMIT) rtl | tar -x -C $(BENCH_BASE_DIR)
	{ sed 's@^@$(BENCH_BASE_DIR)/@' $(BENCH_BASE_DIR)/rtl/files.f; grep -v '^-f' tb/bench.f; } > $(BENCH_BASE_DIR)/bench.f
	@if ( $(call simulate,$(BENCH_BASE_DIR)/bench.f,krakow_thp_tb,1,+test=lock +period_ns=$(BENCH_PERIOD),$(BENCH_BASE_DIR)/lock.log,,) ); \
	  then echo "bench-base: FAIL  bench run lock passed on release 1.4's RTL"; exit 1; fi
	@grep -m1 'BENCH FAIL.*ACK ABORTED with every pair of the mask locked' $(BENCH_BASE_DIR)/lock.log \
	  || { echo "bench-base: FAIL  bench run lock failed on release 1.4's RTL, but not on the race"; exit 1; }
	@echo "bench-base: pass  bench run lock fails on release 1.4's RTL"

.PHONY: bench-base
