# SIGN-OFF
# Each grade has two configurations:
#   signoff/LEVEL.toml             the frozen design: release 1.4's RTL, bench and finished layout
#   signoff/LEVEL_lock_result.toml ECO lock_result: the patched copy's RTL and bench, the released layout, and a
#                                  [frozen] table against release 1.4's finished layout
# and each derivative one, signoff/krakow_thp_DERIVATIVE.toml, which SIGNOFF_CONFIG and ECO_SIGNOFF_CONFIG both name.
SIGNOFF_CONFIG     := signoff/$(LEVEL).toml
ECO_SIGNOFF_CONFIG := signoff/$(ECO_LEVEL).toml
PLACED_DEF         ?= $(FLOW_DIR)/placed.def

.PHONY: signoff signoff-eco signoff-frozen signoff-checks signoff-change signoff-early
.PHONY: ci-lock ci-grades ci-grade-layouts ci-derivatives ci-early ci-reset-entry ci-gating

# The ECO's whole sign-off, then the frozen design's, one after the other, then the project checks on the
# released layout and the released function. Every part runs, and any failure fails the target.
# A derivative has one level, whose configuration (signoff/krakow_thp_DERIVATIVE.toml) reads the patched copy
# and the derivative's own layout, so its sign-off is that level's whole run and the project checks.
signoff: finish synth eco-synth
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(if $(DERIVATIVE),,$(MAKE) --no-print-directory signoff-frozen || status=1;) \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	test $$status -eq 0

signoff-eco: eco-source
	signoff run -j $(THREADS) $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(ECO_LEVEL) $(SIGNOFF_FLAGS)

signoff-frozen:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(LEVEL) $(SIGNOFF_FLAGS)

signoff-checks: eco-source
	$(MAKE) --no-print-directory check-floorplan-final check-slvt check-clock check-xprop check-reset-entry check-gating \
	  check-scan check-spares $(if $(RELEASE_CHANGE),check-change-paths) SOURCE=eco

# A rehearsal of a metal-only change on the frozen layout has a configuration of its own, when it has one.
CHANGE_CONFIG = signoff/$(LEVEL)_$(CHANGE).toml

signoff-change: finish eco-metal
	@test -f $(CHANGE_CONFIG) || { echo "signoff-change: no configuration $(CHANGE_CONFIG)"; exit 1; }
	signoff run -j $(THREADS) $(CHANGE_CONFIG) --out $(BUILD)/signoff/$(LEVEL)_$(CHANGE) $(SIGNOFF_FLAGS)

signoff-early:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one landing shows all that broke. A step that fails while
# signoff/pending lists it by name is reported as open and does not fail the run. The function's checks run
# on the released function (the patched copy), the layout's on the frozen RTL.
CI_STEPS := ci-lock ci-grades check-designs ci-reset-entry ci-gating ci-place ci-equiv ci-early check-floorplan ci-grade-layouts \
            ci-derivatives

ci-lock: eco-source
	signoff run -j $(THREADS) $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The other grades share the RTL and bench, so CI runs their lock, design and bench checks, and their own
# synthesis, placement, equivalence and early checks, which follow their period.
ci-grades: eco-source
	$(foreach grade,$(filter-out $(GRADE),$(GRADES)),signoff run -j $(THREADS) signoff/$(grade_level_$(grade))_$(ECO).toml \
	  --only lock,design,bench --out $(BUILD)/signoff/ci_$(grade) &&) true

ci-grade-layouts:
	$(foreach grade,$(filter-out $(GRADE),$(GRADES)),$(MAKE) --no-print-directory ci-place ci-equiv ci-early check-floorplan \
	  GRADE=$(grade) &&) true

# Each derivative's own synthesis, placement, equivalence, early check and floorplan check.
ci-derivatives:
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory ci-place ci-equiv ci-early check-floorplan \
	  DERIVATIVE=$(derivative) &&) true

ci-early:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

ci-reset-entry ci-gating: ci-%: eco-source
	$(MAKE) --no-print-directory check-$* SOURCE=eco

ci:
	@passed=0; failed=0; open=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  row=$$(grep "^$$step " signoff/pending | sed 's/^[^ ]* *//'); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    if [ -n "$$row" ]; then echo "==== $$step passes, so its row in signoff/pending can go"; fi; \
	  elif [ -n "$$row" ]; then \
	    open="$$open $$step"; echo "==== $$step open: $$row"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step failed"; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "open on signoff/pending:$$open"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# THE FROZEN NETLISTS WITH THE ECO'S BENCH
# The ECO's bench on the frozen design's netlists of the grade, synthesized and final (tests/cases/LEVEL_release14.toml,
# whose design description reads ECO_BENCH_SOURCE): bench run lock must fail on both, for the race of design
# review finding L6, and every other run must pass. The sign-off's gate-level runs then show the race on
# release 1.4 and its absence on the released layout.
RELEASE14_RUN = $(BUILD)/signoff/$(LEVEL)_release14

gatesim-base: finish synth $(ECO_BENCH_SOURCE)/ready
	@mkdir -p $(dir $(RELEASE14_RUN))
	@if signoff run -j $(THREADS) tests/cases/$(LEVEL)_release14.toml --only gatesim --out $(RELEASE14_RUN) \
	  > $(RELEASE14_RUN).log 2>&1; then echo "gatesim-base: FAIL  the gate-level runs passed on release 1.4"; exit 1; fi
	@$(PYTHON) -c 'import json, sys; \
	  items = json.load(open("$(RELEASE14_RUN)/report.json"))["checks"]["gatesim"]["items"]; \
	  failed = sorted(item["name"] for item in items if item["status"] != "pass"); \
	  print("\n".join("gatesim-base: %s  %s: %s" % ("fails" if item["status"] != "pass" else "passes", item["name"], item["text"]) for item in items)); \
	  sys.exit(0 if failed == ["final/test=lock", "synth/test=lock"] else 1)' \
	  || { echo "gatesim-base: FAIL  not exactly bench run lock failed on both netlists"; exit 1; }
	@echo "gatesim-base: pass  bench run lock fails on release 1.4's netlists, every other run passes"

.PHONY: gatesim-base
