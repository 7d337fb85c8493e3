# TESTBENCH RUNS
BENCH_BUILD  = $(BUILD)/bench$(if $(SOURCE),_$(ECO))$(TAPS_SUFFIX)
BENCH_RUNS   = workload reset_core reset_mgmt reset_both lock phase commands windows numerics packets
BENCH_PERIOD = 0.889
# Another TAPS reaches the design and the bench through the top's macro.
BENCH_DEFINES = $(if $(TAPS_SUFFIX),KRAKOW_THP_TAPS=$(TAPS))

.PHONY: bench bench-verilator

bench: $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%: $(SOURCE_READY)
	mkdir -p $(BENCH_BUILD)
	$(call simulate,$(BENCH_LIST),krakow_thp_tb,1,+test=$* +period_ns=$(BENCH_PERIOD),$(BENCH_BUILD)/$*.log,,$(BENCH_DEFINES))

bench-verilator: $(SOURCE_READY)
	mkdir -p $(BENCH_BUILD)
	$(call verilate,$(BENCH_LIST),krakow_thp_tb,$(BENCH_BUILD)/verilator,,$(BENCH_DEFINES))
	status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/verilator/krakow_thp_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.verilator.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.verilator.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.verilator.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

# THE FROZEN RTL WITH THE ECO'S BENCH
# The bench of release 1.5's change on the frozen RTL (ECO_BENCH_SOURCE): bench run lock must fail in both
# simulators on the race of design review finding L6, and say so in its first failure.
BENCH_BASE_DIR  = $(BUILD)/bench_base
BENCH_BASE_RACE = BENCH FAIL.*ACK ABORTED with every pair of the mask locked

bench-base: $(ECO_BENCH_SOURCE)/ready
	rm -rf $(BENCH_BASE_DIR) && mkdir -p $(BENCH_BASE_DIR)
	@if ( $(call simulate,$(ECO_BENCH_SOURCE)/tb/bench.f,krakow_thp_tb,1,+test=lock +period_ns=$(BENCH_PERIOD),$(BENCH_BASE_DIR)/lock.log,,) ); \
	  then echo "bench-base: FAIL  bench run lock passed on the frozen RTL in the simulator"; exit 1; fi
	@grep -m1 '$(BENCH_BASE_RACE)' $(BENCH_BASE_DIR)/lock.log \
	  || { echo "bench-base: FAIL  bench run lock failed on the frozen RTL in the simulator, but not on the race"; exit 1; }
	$(call verilate,$(ECO_BENCH_SOURCE)/tb/bench.f,krakow_thp_tb,$(BENCH_BASE_DIR)/verilator,,)
	@if $(BENCH_BASE_DIR)/verilator/krakow_thp_tb +test=lock +period_ns=$(BENCH_PERIOD) > $(BENCH_BASE_DIR)/lock.verilator.log 2>&1 \
	  && grep -q "^BENCH PASS" $(BENCH_BASE_DIR)/lock.verilator.log && ! grep -q "BENCH FAIL" $(BENCH_BASE_DIR)/lock.verilator.log; \
	  then echo "bench-base: FAIL  bench run lock passed on the frozen RTL in Verilator"; exit 1; fi
	@grep -m1 '$(BENCH_BASE_RACE)' $(BENCH_BASE_DIR)/lock.verilator.log \
	  || { echo "bench-base: FAIL  bench run lock failed on the frozen RTL in Verilator, but not on the race"; exit 1; }
	@echo "bench-base: pass  bench run lock fails on the frozen RTL in both simulators"

.PHONY: bench-base
