# HAND-OFF VIEWS
# Every view of the finished layout in one folder, named for the level that signs it off. The cell is
# krakow_thp in every grade and derivative, and each Liberty library is named for the level and corner.
HANDOFF_LEVEL ?= $(LEVEL)
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_WORK   = $(FLOW_DIR)/handoff
HANDOFF_MODES  = func shift
HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_LEVEL),.gds .lef _ss.lib _ff.lib .v _power.v .spef \
                   $(HANDOFF_MODES:%=_%.sdc) _scan.txt _columns.tcl _slice_sites.txt _spares.txt)

.PHONY: handoff handoff-grade

# Every grade's views, each in its own build folder; handoff-grade builds those of GRADE alone, and a
# derivative's handoff those of the derivative.
handoff:
	$(if $(DERIVATIVE),$(MAKE) --no-print-directory handoff-grade,$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff-grade GRADE=$(grade) &&) true)

handoff-grade: $(HANDOFF_VIEWS)

# handoff_step STEP SDC LOG [SETTINGS]: one step of flow/handoff.tcl on the released database.
handoff_step = $(call pnr_stage,handoff,$(RELEASE_DB),$(2),$(3),HANDOFF_STEP=$(1) LAYOUT_SPEF=$(abspath $(RELEASE_DIR)/$(TOP).spef) $(4))

# publish FILE: copies a checked result into the hand-off folder.
define publish
	@mkdir -p $(HANDOFF_DIR)
	cp $(1) $@
endef

# LAYOUT
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds: $(RELEASE_DIR)/$(TOP).gds
	$(call publish,$<)

$(addprefix $(HANDOFF_DIR)/$(HANDOFF_LEVEL),.v _power.v .spef): $(HANDOFF_DIR)/$(HANDOFF_LEVEL)%: $(RELEASE_DB)
	$(call publish,$(RELEASE_DIR)/$(TOP)$*)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef: $(RELEASE_DB) flow/handoff.tcl flow/settings/handoff.tcl flow/settings/floorplan.tcl
	$(call handoff_step,abstract,$(SDC_FUNC),handoff_abstract)
	$(call publish,$(HANDOFF_WORK)/$(TOP).lef)

# CONSTRAINTS
# Written with the tree built, then read back alone in a fresh session, where
# every constraint must find its objects and give the same worst slack at every corner.
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc: $(RELEASE_DB) flow/handoff.tcl constraints/$(TOP)_%.sdc $(wildcard constraints/*.sdc)
	$(call handoff_step,sdc,constraints/$(TOP)_$*.sdc,handoff_sdc_$*,HANDOFF_MODE=$*)
	@if grep -nE '^[[:space:]]*source|/opt/' $(HANDOFF_WORK)/$(TOP)_$*.sdc; then \
	  echo "handoff: the $* constraints still read other files"; exit 1; fi
	$(call handoff_step,sdc_check,$(HANDOFF_WORK)/$(TOP)_$*.sdc,handoff_sdc_check_$*,HANDOFF_MODE=$*)
	@if grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/handoff_sdc_check_$*.log; then \
	  echo "handoff: the written $* constraints do not read back cleanly"; exit 1; fi
	@cat $(FLOW_DIR)/reports/handoff_sdc_$*.txt
	$(call publish,$(HANDOFF_WORK)/$(TOP)_$*.sdc)

# TIMING VIEWS
# Each corner in a session that loads that corner alone, from the functional
# constraints less their driving cells: set_drive leaves a driving cell in place.
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_func.sdc flow/view.tcl
	$(call pnr_stage,view,$(RELEASE_DB),$(HANDOFF_WORK)/view_func.sdc,view_$*,CORNERS=$* VIEW_CORNER=$* \
	  LAYOUT_SPEF=$(abspath $(RELEASE_DIR)/$(TOP).spef) \
	  VIEW_LIBRARY=$(HANDOFF_LEVEL)_$* VIEW_FILE=$(abspath $(HANDOFF_WORK))/$(TOP)_$*.lib)
	$(call publish,$(HANDOFF_WORK)/$(TOP)_$*.lib)

# SCAN AND PLACEMENT
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_scan.txt: $(RELEASE_DB) flow/handoff.tcl flow/scan.tcl flow/settings/scan.tcl \
                                flow/slice_replay.tcl $(SITE_MAP)
	$(call handoff_step,scan,$(SDC_FUNC),handoff_scan)
	$(call publish,$(HANDOFF_WORK)/$(TOP)_scan.txt)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_columns.tcl: flow/slice_replay.tcl $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_scan.txt
	$(call publish,$<)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_slice_sites.txt: $(SITE_MAP) $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_scan.txt
	$(call publish,$<)

# SPARE CELLS
# The spare map is written only from a layout whose spares pass our spare check.
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_spares.txt: $(RELEASE_DB) $(SPARE_SITES) scripts/check_spares.py
	@mkdir -p $(HANDOFF_WORK)
	$(call spares_check,$(RELEASE_DIR)/$(TOP).def) --map $(HANDOFF_WORK)/$(TOP)_spares.txt
	$(call publish,$(HANDOFF_WORK)/$(TOP)_spares.txt)
