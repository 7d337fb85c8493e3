# Krakow-THP block build

TOP      ?= krakow_thp
TAPS     ?= 32
BUILD    ?= build
THREADS  ?= 4

.PHONY: all rtl model bench synth floorplan place cts route finish signoff ci clean
all: finish

# TOOL AND STAGE RECIPES
include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
