# UNIT PICTURES
PYTHON          ?= python3
PICTURE_DEF     ?= $(FLOW_DIR)/place.def
PICTURE_SCALE   ?= 4
PICTURE_LEFS    := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)
unit_map         = $(PYTHON) scripts/unit_map.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --scale $(PICTURE_SCALE)

.PHONY: unit-pictures spare-pictures layout-picture

# The second call draws the markers left after the repair round in a picture of their own.
unit-pictures:
	$(unit_map) --png $(FLOW_DIR)/place_units.png --congestion $(FLOW_DIR)/reports/route_congestion.rpt \
	  --congestion-png $(FLOW_DIR)/congestion.png
	$(unit_map) --congestion $(FLOW_DIR)/reports/route_congestion_repair.rpt \
	  --congestion-png $(FLOW_DIR)/congestion_repair.png > $(FLOW_DIR)/congestion_repair.txt

# SPARE ISLANDS
# The finished placement dimmed, with the spare islands over it.
SPARES_PICTURE ?= $(FLOW_DIR)/spares.png

spare-pictures:
	$(PYTHON) scripts/unit_map.py --def $(RELEASE_DIR)/$(TOP).def --lef $(PICTURE_LEFS) --scale $(PICTURE_SCALE) \
	  --spares-png $(SPARES_PICTURE) > $(FLOW_DIR)/spares_picture.txt
	@grep 'spare cells' $(FLOW_DIR)/spares_picture.txt

# LAYOUT PICTURE
# The finished layout at about 800 pixels across, for the README.
LAYOUT_PICTURE ?= $(FLOW_DIR)/layout.png

layout-picture: $(RELEASE_DIR)/$(TOP).def flow/picture.tcl
	export IMAGE_RESOLUTION=0.28; $(call picture,$(RELEASE_DIR)/$(TOP).def,$(LAYOUT_PICTURE))
