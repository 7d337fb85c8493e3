# PROJECT CHECKS
# Each check prints its figures and fails on a miss or when it cannot run.
CHECKS_DIR      ?= $(BUILD)/checks
PYTHON          ?= python3
FLOORPLAN_DEF   ?= $(FLOW_DIR)/floorplan.def
CHECK_PLACED    ?= $(FLOW_DIR)/placed.def
CHECK_FINAL     ?= $(RELEASE_DIR)/$(TOP).def
SLVT_DEF        ?= $(firstword $(wildcard $(CHECK_FINAL)) $(CHECK_PLACED))
CLOCK_DB        ?= $(firstword $(wildcard $(RELEASE_DB) $(FLOW_DIR)/route.odb) $(FLOW_DIR)/cts.odb)
CLOCK_SPEF      ?= $(if $(filter $(RELEASE_DB),$(CLOCK_DB)),$(wildcard $(RELEASE_DIR)/$(TOP).spef),$(if $(filter %route.odb,$(CLOCK_DB)),$(wildcard $(FLOW_DIR)/route.spef)))

.PHONY: designs check-designs checks check-floorplan check-floorplan-final check-slvt check-clock check-xprop check-reset-entry
.PHONY: check-gating check-scan check-spares check-bad

checks: check-floorplan check-slvt check-clock check-xprop check-reset-entry check-gating check-scan check-spares

$(CHECKS_DIR):
	@mkdir -p $@

# GRADE DESCRIPTIONS
# Each grade other than the default has a design description written from design.json at its period,
# committed in designs/. The derivatives take design.json as it is.
DESIGN_BASE     ?= design.json
DESIGN_GRADES    = $(filter-out 1g125,$(GRADES))
grade_period_ns  = $(shell echo $(grade_period_$(1)) | awk '{ printf "%.3f", $$1 / 1000 }')
grade_design     = $(PYTHON) scripts/grade_design.py --base $(DESIGN_BASE) --period-ns $(call grade_period_ns,$(1)) --output $(2)

designs:
	$(foreach grade,$(DESIGN_GRADES),$(call grade_design,$(grade),designs/$(grade_level_$(grade)).json) &&) true

check-designs: $(addprefix check-design-,$(DESIGN_GRADES))

check-design-%: | $(CHECKS_DIR)
	@$(call grade_design,$*,$(CHECKS_DIR)/$(grade_level_$*).json) || exit 1; \
	if cmp -s designs/$(grade_level_$*).json $(CHECKS_DIR)/$(grade_level_$*).json; then \
	  echo "check-designs: pass  designs/$(grade_level_$*).json"; else \
	  echo "check-designs: FAIL  designs/$(grade_level_$*).json is not what $(DESIGN_BASE) gives at $(call grade_period_ns,$*) ns"; exit 1; fi

# FLOORPLAN
# A derivative's outline is held to the die area goal of its limits and its starting utilization to at
# least the share that its outline was derived for, where the released block keeps the frozen outline.
DERIVATIVE_UTILIZATION := 65.0
FLOORPLAN_LIMITS ?= $(if $(DERIVATIVE),--derivative-limits signoff/$(LEVEL).limits.toml --utilization-min $(DERIVATIVE_UTILIZATION))
floorplan_check = $(PYTHON) scripts/check_floorplan.py --def $(1) --floorplan $(FLOORPLAN_DEF) \
  --sites $(SITE_MAP) --spares $(SPARE_SITES) --platform $(PLATFORM_DIR) --chains $(2) $(FLOORPLAN_LIMITS)

check-floorplan: | $(CHECKS_DIR)
	$(call floorplan_check,$(CHECK_PLACED),$(CHECKS_DIR)/chains_placed.txt)

check-floorplan-final: | $(CHECKS_DIR)
	$(call floorplan_check,$(CHECK_FINAL),$(CHECKS_DIR)/chains_final.txt)

# THRESHOLD VOLTAGE
check-slvt:
	$(PYTHON) scripts/check_slvt.py --def $(SLVT_DEF) --platform $(PLATFORM_DIR)

# CLOCK TREE
check-clock: | $(CHECKS_DIR)
	$(call check_layout_session,scripts/clock_tree.tcl,$(CLOCK_DB),$(CHECKS_DIR)/clock.log,CLOCK_SPEF=$(abspath $(CLOCK_SPEF)))

# SIMULATION MODELS
# The kit ships Verilog for RVT alone, so the LVT and SLVT cells are renamed copies.
CELL_MODELS := $(CHECKS_DIR)/cells.v

$(CELL_MODELS): scripts/cell_models.py | $(CHECKS_DIR)
	$(PYTHON) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# X PROPAGATION
XPROP_BENCH   := tests/xprop/xprop_tb.sv
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_CLOCK    = -G CORE_HALF=$(shell expr $(CORE_CLK_PERIOD) / 2)
XPROP_RTL     ?= $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null | grep -v '^[-+]')

check-xprop: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/xprop
	@test -n "$(XPROP_RTL)" || { echo "check-xprop: FAIL  no RTL file list"; exit 1; }
	printf '%s\n' $(XPROP_RTL) tb/fakeram_256x64.sv tb/cells/icg_cell.sv $(XPROP_BENCH) > $(CHECKS_DIR)/xprop/rtl.f
	@echo "check-xprop: RTL"
	$(call check_simulation,$(CHECKS_DIR)/xprop/rtl.f,xprop_tb,$(CHECKS_DIR)/xprop/rtl.log,$(XPROP_CLOCK))
	@test -f $(XPROP_NETLIST) || { echo "check-xprop: FAIL  no synthesized netlist $(XPROP_NETLIST)"; exit 1; }
	printf '%s\n' $(CELL_MODELS) tb/fakeram_256x64.sv $(XPROP_NETLIST) $(XPROP_BENCH) > $(CHECKS_DIR)/xprop/netlist.f
	@echo "check-xprop: synthesized netlist $(XPROP_NETLIST)"
	$(call check_simulation,$(CHECKS_DIR)/xprop/netlist.f,xprop_tb,$(CHECKS_DIR)/xprop/netlist.log,-nospecify $(XPROP_CLOCK))

# CORE RESET ENTRY
# RTL at the core_clk period of every grade, with the reset request swept over both clocks' phases.
RESET_ENTRY_BENCH := tests/reset_entry/reset_entry_tb.sv
RESET_ENTRY_RTL   ?= $(XPROP_RTL)

check-reset-entry: $(addprefix check-reset-entry-,$(GRADES))

check-reset-entry-%:
	@mkdir -p $(CHECKS_DIR)/reset_entry
	@test -n "$(RESET_ENTRY_RTL)" || { echo "check-reset-entry: FAIL  no RTL file list"; exit 1; }
	printf '%s\n' $(RESET_ENTRY_RTL) tb/fakeram_256x64.sv tb/cells/icg_cell.sv $(RESET_ENTRY_BENCH) > $(CHECKS_DIR)/reset_entry/rtl_$*.f
	$(call check_simulation,$(CHECKS_DIR)/reset_entry/rtl_$*.f,reset_entry_tb,$(CHECKS_DIR)/reset_entry/$*.log,\
	  -G CORE_PERIOD=$(grade_period_$*))

# CLOCK GATING
# The locked bench's workload at the grade's core_clk, with a monitor of the replicas' datapath gates beside it.
GATING_CHECK := tests/gating/replica_gate_check.sv
GATING_RTL   ?= $(XPROP_RTL)

check-gating:
	@mkdir -p $(CHECKS_DIR)/gating
	@test -n "$(GATING_RTL)" || { echo "check-gating: FAIL  no RTL file list"; exit 1; }
	{ printf '%s\n' $(GATING_RTL); grep -v '^-f' $(BENCH_LIST); echo $(GATING_CHECK); } > $(CHECKS_DIR)/gating/bench.f
	$(call check_simulation,$(CHECKS_DIR)/gating/bench.f,krakow_thp_tb --top replica_gate_check,$(CHECKS_DIR)/gating/workload.log,\
	  +test=workload +period_ns=$(BENCH_PERIOD))

# SCAN SHIFT
SCAN_DEF     ?= $(firstword $(wildcard $(CHECK_FINAL)) $(CHECK_PLACED))
SCAN_NETLIST ?= $(if $(wildcard $(CHECK_FINAL)),$(RELEASE_DIR)/$(TOP).v,$(FLOW_DIR)/placed.v)
SCAN_MAP     ?= $(FLOW_DIR)/scan_map.txt

check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(SCAN_NETLIST) || { echo "check-scan: FAIL  no stitched netlist $(SCAN_NETLIST)"; exit 1; }
	$(PYTHON) scripts/scan_bench.py --def $(SCAN_DEF) --platform $(PLATFORM_DIR) --map $(SCAN_MAP) \
	  --output $(CHECKS_DIR)/scan/scan_tb.sv
	printf '%s\n' $(CELL_MODELS) tb/fakeram_256x64.sv $(SCAN_NETLIST) $(CHECKS_DIR)/scan/scan_tb.sv > $(CHECKS_DIR)/scan/scan.f
	$(call check_simulation,$(CHECKS_DIR)/scan/scan.f,scan_tb,$(CHECKS_DIR)/scan/scan.log,-nospecify)

# SPARE CELLS
SPARES_DEF      ?= $(CHECK_FINAL)
SPARES_CHANGE   ?=
spares_check     = $(PYTHON) scripts/check_spares.py --def $(1) --sites $(SPARE_SITES) \
  --settings $(SPARE_SETTINGS) --platform $(PLATFORM_DIR)

check-spares:
	@test -f $(SPARES_DEF) || { echo "check-spares: FAIL  no finished layout $(SPARES_DEF)"; exit 1; }
	$(call spares_check,$(SPARES_DEF)) $(SPARES_CHANGE)

# FAILURE RUNS
# Each check runs on a copy with one known fault and must fail with the
# expected finding. The real inputs are left as they are.
BAD_DIR := $(CHECKS_DIR)/bad
LAYOUT_FAULTS := keepout:keep-out.*holds pin:pins macro:pair chain:chains.traced site:slice.registers strap:supply.wires row-end:rail.ends

# expect_failure LOG PATTERN COMMAND
define expect_failure
	@echo "==== $(1)"
	@if $(3) > $(1) 2>&1; then echo "check-bad: FAIL  passed on a bad input ($(1))"; exit 1; fi
	@grep -E '$(2)' $(1) || { tail -5 $(1); echo "check-bad: FAIL  no '$(2)' in $(1)"; exit 1; }
endef

# The bad inputs are copies of the placement and the finished layout, so both are built first.
check-bad: $(CELL_MODELS) ci-place finish
	@mkdir -p $(BAD_DIR)
	@for entry in $(LAYOUT_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  $(PYTHON) scripts/break_layout.py $$fault $(CHECK_PLACED) $(BAD_DIR)/$$fault.def --sites $(SITE_MAP) \
	    --platform $(PLATFORM_DIR) || exit 1; \
	  if $(call floorplan_check,$(BAD_DIR)/$$fault.def,$(BAD_DIR)/$$fault.chains) > $(BAD_DIR)/$$fault.log 2>&1; then \
	    echo "check-bad: FAIL  check-floorplan passed on $$fault"; exit 1; fi; \
	  grep -E "FAIL  .*$$pattern" $(BAD_DIR)/$$fault.log || { echo "check-bad: FAIL  $$fault not found"; exit 1; }; \
	done
	$(call expect_failure,$(BAD_DIR)/derivative_outline.log,FAIL  die area .* by the limits,\
	  $(call floorplan_check,$(CHECK_PLACED),$(BAD_DIR)/derivative_outline.chains) \
	  --derivative-limits signoff/krakow_thp_compact.limits.toml --utilization-min $(DERIVATIVE_UTILIZATION))
	@grep -E 'FAIL  starting utilization .* \(at least' $(BAD_DIR)/derivative_outline.log || \
	  { echo "check-bad: FAIL  the derivative's utilization bound passed on the released floorplan"; exit 1; }
	rm -rf $(BAD_DIR)/flow && cp -r flow $(BAD_DIR)/flow
	sed -i 's/^set signal_layers M2-M7/set signal_layers M2-M8/' $(BAD_DIR)/flow/settings/route.tcl
	sed -i 's/-top_routing_layer \$$top_routing_layer/-top_routing_layer M8/' $(BAD_DIR)/flow/route.tcl
	$(call expect_failure,$(BAD_DIR)/routing_layers.log,FAIL  route .*signal_layers M2-M8 leaves M1 to M7,\
	  $(call floorplan_check,$(CHECK_PLACED),$(BAD_DIR)/routing_layers.chains) --flow-root $(BAD_DIR)/flow)
	@grep -E 'FAIL  .*typed in them: flow/route.tcl:[0-9]+ -top_routing_layer M8' $(BAD_DIR)/routing_layers.log || \
	  { echo "check-bad: FAIL  a literal M8 in the routing stage passed the floorplan check"; exit 1; }
	$(PYTHON) scripts/break_layout.py slvt $(SLVT_DEF) $(BAD_DIR)/slvt.def
	$(call expect_failure,$(BAD_DIR)/slvt.log,FAIL  SLVT,$(MAKE) --no-print-directory check-slvt SLVT_DEF=$(BAD_DIR)/slvt.def)
	sed -f tests/cases/xprop_mgmt_link.sed rtl/mgmt_link.sv > $(BAD_DIR)/mgmt_link.sv
	$(call expect_failure,$(BAD_DIR)/xprop.log,check-xprop: FAIL,$(MAKE) --no-print-directory check-xprop \
	  CHECKS_DIR=$(BAD_DIR) XPROP_RTL="$(subst rtl/mgmt_link.sv,$(BAD_DIR)/mgmt_link.sv,$(XPROP_RTL))")
	sed 's/\.ENTRY_DELAY (16)/.ENTRY_DELAY (8)/' rtl/krakow_thp.sv > $(BAD_DIR)/krakow_thp.sv
	$(call expect_failure,$(BAD_DIR)/reset_entry.log,check-reset-entry: FAIL,$(MAKE) --no-print-directory check-reset-entry \
	  CHECKS_DIR=$(BAD_DIR) RESET_ENTRY_RTL="$(subst rtl/krakow_thp.sv,$(BAD_DIR)/krakow_thp.sv,$(XPROP_RTL))")
	sed 's/assign datapath_enable = issue || last_q\[0\] || last_q\[1\] || rst;/assign datapath_enable = issue || last_q[0] || 1'"'"'b1 || rst;/' \
	  rtl/precoder_replica.sv > $(BAD_DIR)/precoder_replica.sv
	$(call expect_failure,$(BAD_DIR)/gating.log,check-gating: FAIL,$(MAKE) --no-print-directory check-gating \
	  CHECKS_DIR=$(BAD_DIR) GATING_RTL="$(subst rtl/precoder_replica.sv,$(BAD_DIR)/precoder_replica.sv,$(XPROP_RTL))")
	$(PYTHON) scripts/break_layout.py scan-netlist $(SCAN_NETLIST) $(BAD_DIR)/scan_netlist.v --layout $(SCAN_DEF) \
	  --platform $(PLATFORM_DIR)
	$(call expect_failure,$(BAD_DIR)/scan.log,check-scan: FAIL  chain 3,$(MAKE) --no-print-directory check-scan \
	  CHECKS_DIR=$(BAD_DIR) SCAN_NETLIST=$(BAD_DIR)/scan_netlist.v)
	rm -rf $(BAD_DIR)/grade && tclsh tests/cases/grade_override.tcl $(BAD_DIR)/grade place > $(BAD_DIR)/grade_place.log
	$(call expect_failure,$(BAD_DIR)/grade_columns.log,may not change the columns settings,\
	  tclsh tests/cases/grade_override.tcl $(BAD_DIR)/grade columns)
	sed 's@"rtl/krakow_thp.sv"@"rtl/krakow_thp.sv", "rtl/spare.sv"@' $(DESIGN_BASE) > $(BAD_DIR)/design.json
	$(call expect_failure,$(BAD_DIR)/designs.log,check-designs: FAIL,$(MAKE) --no-print-directory check-designs \
	  CHECKS_DIR=$(BAD_DIR) DESIGN_BASE=$(BAD_DIR)/design.json)
	$(call expect_failure,$(BAD_DIR)/clock.log,check-clock: FAIL,$(MAKE) --no-print-directory check-clock \
	  CHECKS_DIR=$(BAD_DIR) CLOCK_DB=$(FLOW_DIR)/place.odb)
	$(PYTHON) scripts/break_layout.py spare $(SPARES_DEF) $(BAD_DIR)/spare.def
	$(call expect_failure,$(BAD_DIR)/spare.log,check-spares: FAIL .*spare_i12_nand2_0,$(MAKE) --no-print-directory check-spares \
	  SPARES_DEF=$(BAD_DIR)/spare.def)
	$(PYTHON) scripts/break_layout.py spare-take $(SPARES_DEF) $(BAD_DIR)/spare_bound.def --change tests/cases/spare_bound.txt
	$(call expect_failure,$(BAD_DIR)/spare_bound.log,check-spares: FAIL .*nor3 [0-9.]+ um with spare_bound taken,\
	  $(MAKE) --no-print-directory check-spares SPARES_DEF=$(BAD_DIR)/spare_bound.def \
	  SPARES_CHANGE="--change tests/cases/spare_bound.txt")
	@echo "check-bad: every check failed on its bad input"

# SETUP BY CLASS
# A report, not a check: the worst setup path of each class of endpoints at SS, on the routed
# layout with its extraction, or on the placement with an estimate (CLASS_DB=$(FLOW_DIR)/place.odb).
CLASS_DB    ?= $(CLOCK_DB)
CLASS_SPEF  ?= $(if $(filter $(CLASS_DB),$(CLOCK_DB)),$(CLOCK_SPEF))
CLASS_SLACK ?= 300

.PHONY: path-classes

path-classes: | $(CHECKS_DIR)
	$(call check_layout_session,scripts/path_classes.tcl,$(CLASS_DB),$(CHECKS_DIR)/path_classes.log,\
	  CLASS_SPEF=$(abspath $(CLASS_SPEF)) CLASS_SLACK=$(CLASS_SLACK) CLASS_REPORT=$(abspath $(CHECKS_DIR))/path_classes_$(basename $(notdir $(CLASS_DB))).txt)
	@cat $(CHECKS_DIR)/path_classes_$(basename $(notdir $(CLASS_DB))).txt

# POWER BY CLASS AND UNIT
# A report, not a check: it reads the power and activity of the last whole sign-off run.
POWER_RUN  ?= $(BUILD)/signoff/$(LEVEL)
POWER_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)
SRAM_MW    ?= 3

.PHONY: power-classes

power-classes: | $(CHECKS_DIR)
	cd scripts && $(PYTHON) power_classes.py --instances $(abspath $(POWER_RUN))/power/instances.tsv \
	  --activity $(abspath $(POWER_RUN))/activity/activity.tcl --def $(abspath $(CHECK_FINAL)) \
	  --lef $(POWER_LEFS) --macro-mw $(SRAM_MW) > $(abspath $(CHECKS_DIR))/power_classes.txt
	@cat $(CHECKS_DIR)/power_classes.txt
