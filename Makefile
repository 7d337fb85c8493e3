# Krakow-THP block build

TOP      ?= krakow_thp
TAPS     ?= 24
BUILD    ?= build
THREADS  ?= 4

# TAP COUNT
# The frozen outline, the site map and the floorplan were derived at 24 taps, so
# the layout stages refuse any other TAPS. Another count synthesizes and
# simulates in folders of its own (synth_taps28, bench_taps28). The RTL default
# must stay 24, because the sign-off command reads the RTL with its defaults.
LAYOUT_TAPS := 24
TAPS_SUFFIX := $(if $(filter-out $(LAYOUT_TAPS),$(TAPS)),_taps$(TAPS))

.PHONY: all rtl model bench synth floorplan place cts route finish handoff signoff ci clean
all: finish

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

clean:
	rm -rf $(BUILD)/*
