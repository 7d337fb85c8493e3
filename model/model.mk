# REFERENCE MODEL SELF-TEST
MODEL_BUILD = $(BUILD)/model$(if $(SOURCE),_$(ECO))$(TAPS_SUFFIX)

model: $(SOURCE_READY)
	mkdir -p $(MODEL_BUILD)
	$(call simulate,$(MODEL_LIST),thp_model_selftest,1,,$(MODEL_BUILD)/selftest.log,TAPS=$(TAPS))
