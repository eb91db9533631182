# Hold cells by path class
# Include after flow/flow.mk, which names the levels' folders and constraints.

HOLD_CLASSES_DIR := build/holdclass
HOLD_CLASSES_STAGE ?= final

# Each target reads the saved database as it stands and rebuilds nothing.
# The stage needs its own hold cell report, which cts and final write.
hold_classes_inputs = HOLD_CLASSES_DB=$(1)/$(HOLD_CLASSES_STAGE).odb HOLD_CLASSES_STAGE=$(HOLD_CLASSES_STAGE) \
  HOLD_CLASSES_REFERENCE=$(1)/reports/$(HOLD_CLASSES_STAGE).hold_cells.txt

.PHONY: hold-classes hold-classes-lane hold-classes-top hold-classes-test
hold-classes: hold-classes-lane hold-classes-top

# The walk runs on one thread, so two are plenty.
hold-classes-lane hold-classes-top: FLOW_THREADS := 2

hold-classes-lane:
	$(call layout_step,scripts/hold_classes.tcl,$(HOLD_CLASSES_DIR)/lane,$(LANE_SDC),$(call hold_classes_inputs,$(LANE_DIR)),hold_classes_$(HOLD_CLASSES_STAGE))
	@cat $(HOLD_CLASSES_DIR)/lane/reports/$(HOLD_CLASSES_STAGE).hold_classes.txt

hold-classes-top:
	$(call layout_step,scripts/hold_classes.tcl,$(HOLD_CLASSES_DIR)/top,$(TOP_SDC),$(TOP_BLOCKS) $(call hold_classes_inputs,$(TOP_DIR)),hold_classes_$(HOLD_CLASSES_STAGE))
	@cat $(HOLD_CLASSES_DIR)/top/reports/$(HOLD_CLASSES_STAGE).hold_classes.txt

# the table seen to fail on a miscounted or unclassified cell
hold-classes-test:
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR="$(PLATFORM_DIR)" $(PYTHON) scripts/hold_classes.py --work-dir $(HOLD_CLASSES_DIR)/test
