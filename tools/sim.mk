# SIMULATOR RECIPES
# PARAMETERS are NAME=VALUE words for the parameters of the top, DEFINES NAME=VALUE words for macros.
# $(call simulate,FILELIST,TOP,SEED,PLUSARGS,LOG,PARAMETERS,DEFINES): four-state run, exit status kept
SIM ?= poppy
simulate = $(SIM) sim -f $(1) --top $(2) $(foreach parameter,$(6),-G $(parameter)) $(addprefix +define+,$(7)) --seed $(3) $(4) > $(5) 2>&1; status=$$?; tail -3 $(5); exit $$status

# $(call simulate_random,FILELIST,TOP,SEED,PLUSARGS,LOG,MODULE,PARAMETERS): two-state run from a random start state
simulate_random = $(SIM) sim -f $(1) --top $(2) $(foreach parameter,$(7),-G $(parameter)) --seed $(3) --two-state=random:$(3) --two-state-module $(6) $(4) > $(5) 2>&1; status=$$?; tail -3 $(5); exit $$status

# $(call verilate,FILELIST,TOP,DIR,PARAMETERS,DEFINES): Verilator build of a testbench into DIR/TOP, as sign-off builds it
verilate = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module $(2) $(addprefix -G,$(4)) $(addprefix +define+,$(5)) -f $(1) -Mdir $(3) -o $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
