# REFERENCE MODEL SELF-TEST
MODEL_BUILD = $(BUILD)/model$(TAPS_SUFFIX)

model:
	mkdir -p $(MODEL_BUILD)
	$(call simulate,$(MODEL_LIST),thp_model_selftest,1,,$(MODEL_BUILD)/selftest.log,TAPS=$(TAPS))
