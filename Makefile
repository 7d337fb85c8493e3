# Krakow-THP block build

TOP      ?= krakow_thp
TAPS     ?= 24
GRADE    ?= 1g125
THREADS  ?= 4

# SPEED GRADES
# One RTL, one set of constraints and one flow build two grades of the block.
# GRADE names the grade; each has its own sign-off level, core_clk period
# (CORE_CLK_PERIOD, in ps, read by the constraints) and build folder. The
# 1.125 GHz grade is the default; GRADE=1g4 builds the 1.4 GHz one.
GRADES             := 1g125 1g4
grade_level_1g125  := krakow_thp
grade_level_1g4    := krakow_thp_1g4
grade_period_1g125 := 889
grade_period_1g4   := 714
grade_build_1g125  := build
grade_build_1g4    := build/grade_1g4
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of the grades: $(GRADES))
endif
LEVEL           := $(grade_level_$(GRADE))
CORE_CLK_PERIOD := $(grade_period_$(GRADE))

# DERIVATIVES
# DERIVATIVE=compact builds the compact derivative: the released function, which is the ECO's patched copy
# below, laid out again in a smaller outline of its own. It is built at the 1.125 GHz grade and has its own
# sign-off level, layout settings (flow/settings/compact), site maps and build folder.
DERIVATIVES := compact
ifneq ($(DERIVATIVE),)
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error DERIVATIVE=$(DERIVATIVE) is not one of the derivatives: $(DERIVATIVES))
endif
ifneq ($(GRADE),1g125)
$(error the derivative $(DERIVATIVE) is built at GRADE=1g125 only)
endif
LEVEL           := krakow_thp_$(DERIVATIVE)
override SOURCE := eco
endif
BUILD           ?= $(if $(DERIVATIVE),build/$(DERIVATIVE),$(grade_build_$(GRADE)))
export GRADE CORE_CLK_PERIOD DERIVATIVE

# TAP COUNT
# The frozen outline, the site map and the floorplan were derived at 24 taps, so
# the layout stages refuse any other TAPS. Another count synthesizes and
# simulates in folders of its own (synth_taps28, bench_taps28). The RTL default
# must stay 24, because the sign-off command reads the RTL with its defaults.
LAYOUT_TAPS := 24
TAPS_SUFFIX := $(if $(filter-out $(LAYOUT_TAPS),$(TAPS)),_taps$(TAPS))

.PHONY: all rtl model bench synth floorplan place cts route finish handoff signoff ci clean
all: finish

# FROZEN DESIGN AND ITS ECO
# rtl/, tb/ and model/ hold the frozen design of release 1.4, from which make builds release 1.4's layouts.
# Release 1.5's change (ECO lock_result) is kept as patches in eco/: eco/lock_result_rtl.patch changes the RTL,
# eco/lock_result_bench.patch the testbench and the reference model. make applies them with patch -p1 to
# copies in the build folder, never to the tree:
#   ECO_SOURCE        the frozen sources with both patches: the released function
#   ECO_BENCH_SOURCE  the frozen RTL with the bench patch alone: the failing case of the frozen design
# Each copy's file lists name its own files. SOURCE=eco points the simulations, synthesis and RTL checks at
# ECO_SOURCE; the layout always starts from the frozen RTL's netlist. The paths stay relative to the project's
# root in every grade, since the ECO's design descriptions in designs/ name them.
ECO              := lock_result
ECO_LEVEL        := $(if $(DERIVATIVE),$(LEVEL),$(LEVEL)_$(ECO))
ECO_PATCHES      := eco/$(ECO)_rtl.patch eco/$(ECO)_bench.patch
ECO_SOURCE       := build/eco_source/$(ECO)
ECO_BENCH_SOURCE := build/eco_source/$(ECO)_bench
ECO_SOURCE_FILES  = $(sort $(wildcard rtl/*.sv rtl/*.f tb/*.sv tb/*.f tb/cells/*.sv model/*.sv model/*.f))

ifeq ($(SOURCE),eco)
SOURCE_DIR   := $(ECO_SOURCE)
SOURCE_READY := $(ECO_SOURCE)/ready
SYNTH_DIR    ?= $(BUILD)/synth_$(ECO)$(TAPS_SUFFIX)
else ifeq ($(SOURCE),)
SOURCE_DIR   := .
SOURCE_READY :=
else
$(error SOURCE=$(SOURCE) is neither empty (the frozen design) nor eco (the released function))
endif
RTL_LIST   := $(SOURCE_DIR)/rtl/files.f
BENCH_LIST := $(SOURCE_DIR)/tb/bench.f
MODEL_LIST := $(SOURCE_DIR)/model/model.f

# The layout's netlist: the frozen RTL's, synthesized at the grade's period, or the released function's
# for a derivative.
LAYOUT_NETLIST = $(if $(DERIVATIVE),$(SYNTH_DIR),$(BUILD)/synth$(TAPS_SUFFIX))/$(TOP).v

# Each derivative has its own slice site map and spare sites, beside those of the released block.
SITE_MAP    := flow/slice_sites$(DERIVATIVE:%=_%).txt
SPARE_SITES := flow/spare_sites$(DERIVATIVE:%=_%).txt

# TOOL AND STAGE RECIPES
include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/handoff.mk
-include signoff/signoff.mk
-include scripts/checks.mk
-include scripts/pictures.mk
-include scripts/study.mk

# The released function's copy is made before anything reads it.
ifneq ($(SOURCE_READY),)
$(SYNTH_DIR)/inputs.hash: $(SOURCE_READY)
endif

# The locked bench runs at the grade's core_clk.
BENCH_PERIOD := $(shell echo $(CORE_CLK_PERIOD) | awk '{ printf "%.3f", $$1 / 1000 }')

# eco_copy DIR PATCHES: the frozen sources in DIR with PATCHES applied, and each file list rewritten to name
# the copy's files. A patch that does not apply exactly fails.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)
	tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(1)
	for patch in $(2); do patch -d $(1) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	  || { echo "eco-source: $$patch does not apply to the frozen design"; exit 1; }; done
	for list in $(1)/rtl/files.f $(1)/tb/bench.f $(1)/model/model.f; do \
	  sed -E -i 's@^(-f +)?([^-+#/ ][^ ]*)$$@\1$(1)/\2@' $$list || exit 1; done
	touch $(1)/ready
endef

$(ECO_SOURCE).hash $(ECO_BENCH_SOURCE).hash: FORCE
	$(call content_hash,$(ECO_SOURCE_FILES) $(ECO_PATCHES) Makefile,,)

$(ECO_SOURCE)/ready: $(ECO_SOURCE).hash
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))

$(ECO_BENCH_SOURCE)/ready: $(ECO_BENCH_SOURCE).hash
	$(call eco_copy,$(ECO_BENCH_SOURCE),eco/$(ECO)_bench.patch)

eco-source: $(ECO_SOURCE)/ready $(ECO_BENCH_SOURCE)/ready

# The released function's synthesis at the grade's period, for the ECO's sign-off and the X check.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SOURCE=eco

.PHONY: eco-source eco-synth

clean:
	rm -rf $(BUILD)/*
