# TOOLS
# gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence,
# openroad draws pictures of a DEF.
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
EQUIV_TOOL   ?= eqcheck
PICTURE_TOOL ?= openroad

RTL_LIST  ?= $(firstword $(wildcard rtl/$(TOP).f rtl/*.f))
SDC_FUNC  ?= constraints/$(TOP)_func.sdc
SDC_SHIFT ?= constraints/$(TOP)_shift.sdc
SYNTH_DIR ?= $(BUILD)/synth$(TAPS_SUFFIX)
FLOW_DIR  ?= $(BUILD)/flow

export PLATFORM_DIR

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS   = tools/synth.tcl $(RTL_LIST) $(SDC_FUNC) $(wildcard constraints/*.sdc) \
                 $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null | tr ' ' '\n' | grep -v '^[-+]' | \
                   while read f; do [ -f "$$f" ] && echo "$$f" || { [ -n "$$f" ] && echo "$(dir $(RTL_LIST))$$f"; }; done)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),,TAPS=$(TAPS) CORE_CLK_PERIOD=$(CORE_CLK_PERIOD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_LIST)" || { echo "synth: no file list in rtl/"; exit 1; }
	$(SYNTH_TOOL) tools/synth.tcl $(TOP) $(RTL_LIST) $(SDC_FUNC) $(SYNTH_DIR) $(THREADS) $(TAPS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# pnr_stage STAGE INPUT_DB SDC [LOG] [SETTINGS]: one stage in a session of its own, pinned to THREADS.
define pnr_stage
	@mkdir -p $(FLOW_DIR)
	cd $(FLOW_DIR) && FLOW_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) TOP=$(TOP) \
	  NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(3)) STAGE=$(1) \
	  $(if $(2),STAGE_INPUT=$(abspath $(2))) FLOW_HOOKS=$(abspath tools/hooks) $(5) \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(abspath flow/run_stage.tcl) > $(or $(4),$(1)).log 2>&1 \
	  || { tail -20 $(or $(4),$(1)).log; exit 1; }
endef

# pnr_script SCRIPT INPUT_DB SDC LOG [SETTINGS]: a script of its own on a saved stage, pinned to THREADS.
define pnr_script
	@mkdir -p $(dir $(4))
	cd $(FLOW_DIR) && FLOW_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) TOP=$(TOP) SDC_FILE=$(abspath $(3)) \
	  STAGE_INPUT=$(abspath $(2)) FLOW_HOOKS=$(abspath tools/hooks) $(5) \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(abspath $(1)) > $(abspath $(4)) 2>&1 \
	  || { tail -20 $(abspath $(4)); exit 1; }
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

# EQUIVALENCE
# Two proofs: the RTL against the synthesized netlist, guided by the stages
# that synthesis writes, and that netlist against the placed one, register by
# register, with the scan chains stitched and scan_en held low. eqcheck refuses
# paths through links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level down.
EQUIV_DIR   = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv$(TAPS_SUFFIX)
EQUIV_LIBS  = $(foreach flavour,LVT SLVT RVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
                OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,\
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null | grep -v '^[-+]')
comma      := ,
space      := $(subst ,, )

# equiv_reference FOLDER SOURCES [OPTIONS]: the word-level reference in FOLDER/in.
define equiv_reference
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(3) --findings $(1)/in/findings.txt \
	  -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
endef

# equiv_run FOLDER CANDIDATE SETTINGS: writes the job and proves it; only exit 0 passes.
define equiv_run
	cp $(2) $(1)/in/candidate.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, mgmt_clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  for line in $(3); do echo "$$line" | tr '~' ' '; done; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep Verdict run.log | tail -1; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_reference,$(EQUIV_DIR)/synth,$(RTL_SOURCES),-G TAPS=$(TAPS))
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),"mode:~reset" "reset:~{core_rst_n:~0$(comma)~mgmt_rst_n:~0}" \
	  "reset_cycles:~40" "golden_x:~dont_care" "hints:~['$$(cd $(SYNTH_DIR) && pwd -P)/stages']")

equiv-layout: ci-place
	$(call equiv_reference,$(EQUIV_DIR)/layout,$(LAYOUT_NETLIST),--remove-port scan_out)
	$(call equiv_run,$(EQUIV_DIR)/layout,$(FLOW_DIR)/placed_equiv.v,)

ci-equiv: equiv-synth equiv-layout

.PHONY: equiv-synth equiv-layout ci-equiv

# PROJECT CHECKS
-include tools/checks.mk
