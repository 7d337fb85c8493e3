# SIGN-OFF
# Each grade and each derivative has one configuration, signoff/LEVEL.toml: the RTL, bench and finished layout
# of that level, with a [frozen] table against the routed layout before the spares enter.
SIGNOFF_CONFIG     := signoff/$(LEVEL).toml
PLACED_DEF         ?= $(FLOW_DIR)/placed.def

.PHONY: signoff signoff-level signoff-checks signoff-early
.PHONY: ci-lock ci-grades ci-grade-layouts ci-derivatives ci-early ci-reset-entry ci-gating

# The level's whole sign-off, then the project checks on its finished layout and function. Both run, and
# either failure fails the target.
signoff: finish synth
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	test $$status -eq 0

signoff-level:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(LEVEL) $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) --no-print-directory check-floorplan-final check-slvt check-clock check-xprop check-reset-entry check-gating \
	  check-scan check-spares

signoff-early:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one landing shows all that broke. A step that fails while
# signoff/pending lists it by name is reported as open and does not fail the run.
CI_STEPS := ci-lock ci-grades check-designs ci-reset-entry ci-gating ci-place ci-equiv ci-early check-floorplan ci-grade-layouts \
            ci-derivatives

ci-lock:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The other grades share the RTL and bench, so CI runs their lock, design and bench checks, and their own
# synthesis, placement, equivalence and early checks, which follow their period.
ci-grades:
	$(foreach grade,$(filter-out $(GRADE),$(GRADES)),signoff run -j $(THREADS) signoff/$(grade_level_$(grade)).toml \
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

ci-reset-entry ci-gating: ci-%:
	$(MAKE) --no-print-directory check-$*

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
