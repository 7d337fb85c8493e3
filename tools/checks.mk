# CHECK RECIPES
# check_layout_session SCRIPT DATABASE LOG [ENV]: one layout session at SS on a
# saved stage, with the flow's libraries, corners and constraints.
define check_layout_session
	@mkdir -p $(CHECKS_DIR)/session
	@test -f $(2) || { echo "$(notdir $(1)): FAIL  no database $(2)"; exit 1; }
	cd $(CHECKS_DIR)/session && FLOW_DIR=$(abspath $(CHECKS_DIR)/session) THREADS=$(THREADS) TOP=$(TOP) \
	  SDC_FILE=$(abspath $(SDC_FUNC)) STAGE_INPUT=$(abspath $(2)) CORNERS=ss \
	  FLOW_SETUP=$(abspath flow/setup.tcl) $(4) \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(abspath $(1)) > $(abspath $(3)) 2>&1; \
	  status=$$?; $(call check_verdict,$(abspath $(3)),$(notdir $(1)))
endef

# check_simulation FILELIST TOP LOG [OPTIONS]: four-state run; only exit 0 passes.
define check_simulation
	$(SIM) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1; \
	  status=$$?; $(call check_verdict,$(3),$(2))
endef

# check_verdict LOG NAME: a run passes on exit 0 with a pass line and no FAIL line.
check_verdict = grep '^check-' $(1); \
  if [ $$status -eq 0 ] && grep -q '^check-[a-z-]*: pass ' $(1) && ! grep -q '^check-[a-z-]*: FAIL ' $(1); then exit 0; fi; \
  tail -5 $(1); echo "$(2): FAIL  exit status $$status, see $(1)"; exit 1
