# Worst paths by class, from a sign-off run's parasitics
# Include after flow/flow.mk, which names the levels' folders and constraints.

PATH_CLASSES_DIR := build/pathclass
PATH_CLASSES_SIGNOFF ?= build/signoff

# one corner of one level, at the grade that GRADE names
# $(call path_classes,level,folder,constraints,further environment,corner)
define path_classes
	$(call layout_step,scripts/path_classes.tcl,$(PATH_CLASSES_DIR)/$(1)$(GRADE_CONFIG),$(3),$(4) PATH_CLASSES_LEVEL=$(1) \
	  PATH_CLASSES_CORNER=$(5) PATH_CLASSES_DB=$(2)/final.odb \
	  PATH_CLASSES_SPEF=$(PATH_CLASSES_SIGNOFF)/$(1)$(GRADE_CONFIG)/parasitics/$(5).spef \
	  PATH_CLASSES_OUT=$(PATH_CLASSES_DIR)/$(1)$(GRADE_CONFIG)/$(5).txt,path_classes_$(5))
endef

.PHONY: path-classes path-classes-lane path-classes-top
path-classes: path-classes-lane path-classes-top

# Each corner runs in a session of its own.
path-classes-lane path-classes-top: FLOW_THREADS := 2

path-classes-lane:
	$(call path_classes,ssa_lane,$(LANE_DIR),$(LANE_SDC),,SS)
	$(call path_classes,ssa_lane,$(LANE_DIR),$(LANE_SDC),,FF)
	@cat $(PATH_CLASSES_DIR)/ssa_lane$(GRADE_CONFIG)/SS.txt $(PATH_CLASSES_DIR)/ssa_lane$(GRADE_CONFIG)/FF.txt

path-classes-top:
	$(call path_classes,ssa_top,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS),SS)
	$(call path_classes,ssa_top,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS),FF)
	@cat $(PATH_CLASSES_DIR)/ssa_top$(GRADE_CONFIG)/SS.txt $(PATH_CLASSES_DIR)/ssa_top$(GRADE_CONFIG)/FF.txt
