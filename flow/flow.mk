# LAYOUT FLOW
# Each stage keeps a hash of its inputs' content and runs again only when that
# hash changes, so a touched file with the same content costs nothing.
FLOW_SCRIPTS  = flow/setup.tcl flow/load_settings.tcl flow/run_stage.tcl flow/reports.tcl
FLOW_STAGES   = floorplan place cts route finish

floorplan_inputs = flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/settings/floorplan.tcl \
                   flow/settings/scan.tcl flow/settings/pdn.tcl $(LAYOUT_NETLIST)
place_inputs     = flow/place.tcl flow/columns.tcl flow/scan.tcl flow/settings/place.tcl flow/settings/columns.tcl \
                   flow/settings/scan.tcl flow/settings/floorplan.tcl flow/settings/route.tcl
cts_inputs       = flow/cts.tcl flow/shift_hold.tcl flow/scan.tcl flow/settings/cts.tcl flow/settings/place.tcl \
                   flow/settings/scan.tcl $(wildcard tools/hooks/cts*.tcl)
route_inputs     = flow/route.tcl flow/settings/route.tcl
spares_inputs    = flow/spares.tcl flow/settings/spares.tcl flow/settings/route.tcl $(SPARE_SITES)
finish_inputs    = flow/finish.tcl
eco_inputs       = flow/eco.tcl flow/settings/route.tcl flow/settings/eco.tcl $(wildcard flow/eco/*.tcl)

floorplan_before =
place_before     = floorplan
cts_before       = place
route_before     = cts
finish_before    = spares
spares_before    = eco
eco_before       = route

# The tree stage ends with hold repair in shift mode, in a session of its own.
cts_after        = $(call pnr_stage,shift_hold,$(FLOW_DIR)/cts.odb,$(SDC_SHIFT),cts_shift,STAGE_OUTPUT=cts)
route_after      = $(call pnr_stage,report,$(FLOW_DIR)/route.odb,$(SDC_SHIFT),route_shift,REPORT_SOURCE=route REPORT_NAME=route_shift)

# content_hash FILES UPSTREAM_HASH [SETTINGS]: rewrites $@ only when the content differs.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) $(2) | awk '{print $$1}'; $(if $(3),echo '$(3)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# A grade's or a derivative's own settings of a stage count among that stage's inputs.
grade_settings = $(wildcard $(patsubst flow/settings/%,flow/settings/grade_$(GRADE)/%,$(filter flow/settings/%,$(1))) \
                   $(if $(DERIVATIVE),$(patsubst flow/settings/%,flow/settings/$(DERIVATIVE)/%,$(filter flow/settings/%,$(1)))))

define stage_rules
$(FLOW_DIR)/$(1).hash: layout-taps $(if $($(1)_before),$(FLOW_DIR)/$($(1)_before).odb,$(LAYOUT_NETLIST)) FORCE
	$$(call content_hash,$($(1)_inputs) $(call grade_settings,$($(1)_inputs)) $(FLOW_SCRIPTS) $(SDC_FUNC) $(wildcard constraints/*.sdc),$(if $($(1)_before),$(FLOW_DIR)/$($(1)_before).hash),GRADE=$(GRADE) CORE_CLK_PERIOD=$(CORE_CLK_PERIOD)$(if $(DERIVATIVE), DERIVATIVE=$(DERIVATIVE)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	$$(call pnr_stage,$(1),$(if $($(1)_before),$(FLOW_DIR)/$($(1)_before).odb),$(SDC_FUNC))
	$$($(1)_after)

$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES) eco spares,$(eval $(call stage_rules,$(stage))))

# TAP COUNT
# Checked ahead of synthesis, so a layout at another TAPS stops before any run.
layout-taps:
	@test "$(TAPS)" = "$(LAYOUT_TAPS)" || { echo "layout: the outline and site map hold for TAPS=$(LAYOUT_TAPS) only, not TAPS=$(TAPS)"; exit 1; }

.PHONY: $(FLOW_STAGES) eco spares spare-sites ci-place flow-pictures flow-sitemap layout-taps

# GDS
finish: $(FLOW_DIR)/final/$(TOP).gds

$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/finish.odb flow/merge_gds.py
	cd $(FLOW_DIR) && TOP=$(TOP) klayout -zz -rd def_file=final/$(TOP).def -rd gds_file=final/$(TOP).gds \
	  -r $(abspath flow/merge_gds.py) > merge_gds.log 2>&1 || { tail -5 merge_gds.log; exit 1; }

# The finished layout is the one that is signed off and handed over.
RELEASE_DIR = $(FLOW_DIR)/final
RELEASE_DB  = $(FLOW_DIR)/finish.odb

# CONTINUOUS INTEGRATION
# Through placement, then the checks; writes placed.def and placed.v.
ci-place: $(FLOW_DIR)/place.odb
	$(call pnr_stage,ci,$(FLOW_DIR)/place.odb,$(SDC_SHIFT),ci_shift)
	$(call ci_messages,$(FLOW_DIR)/ci_shift.log)
	$(call pnr_stage,ci,$(FLOW_DIR)/place.odb,$(SDC_FUNC),ci_func)
	$(call ci_messages,$(FLOW_DIR)/ci_func.log)

# PICTURES
flow-pictures: $(patsubst %.def,%.png,$(wildcard $(foreach stage,$(FLOW_STAGES),$(FLOW_DIR)/$(stage).def)))

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	$(call picture,$<,$@)

# The slice site map is generated at placement and committed beside its generator. Every grade
# shares it, so only the default grade writes it.
flow-sitemap: $(FLOW_DIR)/place.odb
	@test "$(GRADE)" = 1g125 || { echo "flow-sitemap: the site map is written by the default grade alone"; exit 1; }
	cp $(FLOW_DIR)/slice_sites.txt $(SITE_MAP)

# SPARE SITES
# The spares' sites are planned on the fill of both grades' layouts before the spares enter, and the
# plan is committed beside its generator, so that both grades take the same sites.
SPARE_SETTINGS := flow/settings/floorplan.tcl flow/settings/spares.tcl \
                  $(if $(DERIVATIVE),$(wildcard flow/settings/$(DERIVATIVE)/floorplan.tcl flow/settings/$(DERIVATIVE)/spares.tcl))

# A derivative plans its spares on its own layout alone.
SPARE_PLAN_DEFS = $(if $(DERIVATIVE),$(FLOW_DIR)/eco.def,$(foreach grade,$(GRADES),$(grade_build_$(grade))/flow/eco.def))

spare-sites:
	$(if $(DERIVATIVE),$(MAKE) --no-print-directory eco,$(foreach grade,$(GRADES),$(MAKE) --no-print-directory eco GRADE=$(grade) &&) true)
	$(PYTHON) scripts/spare_sites.py --def $(SPARE_PLAN_DEFS) --settings $(SPARE_SETTINGS) \
	  $(if $(DERIVATIVE),--derivative $(DERIVATIVE) )--platform $(PLATFORM_DIR) --output $(SPARE_SITES)

# CELL GROUPS
# The cells that each stage has added, by the pins that they serve.
cell-groups: $(addprefix cell-groups-,place cts route eco)

cell-groups-%: $(FLOW_DIR)/%.odb
	$(call pnr_stage,groups,$<,$(SDC_FUNC),groups_$*)
	@echo "==== $*"; sed -n '/^cell_groups:/,$$p' $(FLOW_DIR)/groups_$*.log

.PHONY: cell-groups
