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
# DERIVATIVE=compact builds the compact derivative: the same function laid out again in a smaller outline
# of its own. It is built at the 1.125 GHz grade and has its own sign-off level, layout settings
# (flow/settings/compact), site maps and build folder.
DERIVATIVES := compact
ifneq ($(DERIVATIVE),)
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error DERIVATIVE=$(DERIVATIVE) is not one of the derivatives: $(DERIVATIVES))
endif
ifneq ($(GRADE),1g125)
$(error the derivative $(DERIVATIVE) is built at GRADE=1g125 only)
endif
LEVEL           := krakow_thp_$(DERIVATIVE)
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

RTL_LIST   := rtl/files.f
BENCH_LIST := tb/bench.f
MODEL_LIST := model/model.f

LAYOUT_NETLIST = $(BUILD)/synth$(TAPS_SUFFIX)/$(TOP).v

# Each derivative has its own slice site map and spare sites, beside those of the block.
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

# The bench runs at the grade's core_clk.
BENCH_PERIOD := $(shell echo $(CORE_CLK_PERIOD) | awk '{ printf "%.3f", $$1 / 1000 }')

clean:
	rm -rf $(BUILD)/*
