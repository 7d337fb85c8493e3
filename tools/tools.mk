# TOOLS
# gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence,
# openroad draws pictures of a DEF.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
EQUIV_TOOL   ?= eqcheck
PICTURE_TOOL ?= openroad

RTL_LIST  ?= $(firstword $(wildcard rtl/$(TOP).f rtl/*.f))
SDC_FUNC  ?= constraints/$(TOP)_func.sdc
SDC_SHIFT ?= constraints/$(TOP)_shift.sdc
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR  ?= $(BUILD)/flow

export PLATFORM_DIR

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS   = tools/synth.tcl $(RTL_LIST) $(SDC_FUNC) $(wildcard constraints/*.sdc) \
                 $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null | tr ' ' '\n' | grep -v '^[-+]' | \
                   while read f; do [ -f "$$f" ] && echo "$$f" || { [ -n "$$f" ] && echo "$(dir $(RTL_LIST))$$f"; }; done)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_LIST)" || { echo "synth: no file list in rtl/"; exit 1; }
	$(SYNTH_TOOL) tools/synth.tcl $(TOP) $(RTL_LIST) $(SDC_FUNC) $(SYNTH_DIR) $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# pnr_stage STAGE INPUT_DB SDC [LOG] [SETTINGS]: one stage in a session of its own, pinned to THREADS.
define pnr_stage
	@mkdir -p $(FLOW_DIR)
	cd $(FLOW_DIR) && FLOW_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) TOP=$(TOP) \
	  NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(3)) STAGE=$(1) \
	  $(if $(2),STAGE_INPUT=$(abspath $(2))) FLOW_HOOKS=$(abspath tools/hooks) $(5) \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(abspath flow/run_stage.tcl) > $(or $(4),$(1)).log 2>&1 \
	  || { tail -20 $(or $(4),$(1)).log; exit 1; }
endef

# ci_messages LOG: fails on constraints that named nothing while the SDC was read.
define ci_messages
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1); then \
	  echo "ci-place: a constraint matches nothing"; exit 1; fi
endef

# picture DEF PNG
define picture
	cd $(dir $(1)) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(1)) IMAGE_FILE=$(abspath $(2)) \
	  $(PICTURE_TOOL) -exit -no_splash $(abspath flow/picture.tcl) > $(abspath $(2)).log 2>&1
endef

.PHONY: FORCE
FORCE:
-include tools/checks.mk
