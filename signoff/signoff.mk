# SIGN-OFF
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
PLACED_DEF     ?= $(FLOW_DIR)/placed.def

.PHONY: signoff signoff-early ci-lock ci-early

# The project checks follow the sign-off command on the same layout, and both must pass.
signoff: finish
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(LEVEL)
	$(MAKE) --no-print-directory check-floorplan-final check-slvt check-clock check-xprop check-scan

signoff-early:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one landing shows all that broke. A step that fails while
# signoff/pending lists it by name is reported as open and does not fail the run.
CI_STEPS := ci-lock ci-place ci-equiv ci-early check-floorplan

ci-lock:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-early:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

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
