# Layout pictures of the routed top
# Include after flow/flow.mk, which names the levels' folders.

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF ?= $(TOP_DIR)/final.def
PICTURE_PNG ?= $(TOP_DIR)/top_picture.png
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(LANE_DIR)/ssa_lane.lef

.PHONY: top-picture top-picture-test

# The picture reads the routed DEF as it stands and rebuilds nothing.
top-picture:
	$(PICTURE_PYTHON) scripts/top_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --out $(PICTURE_PNG)

# the scripts seen to fail on a top without partitions or trunk, and on ECO pairs with another die or no change
top-picture-test:
	PYTHON_EXE="$(PICTURE_PYTHON)" PLATFORM_DIR="$(PLATFORM_DIR)" $(PYTHON) -m pytest -q scripts/test_top_picture.py \
	  scripts/test_eco_picture.py
