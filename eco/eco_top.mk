# ECO 1 at the top: release 1.0's routed top with the ECO lane's views
# Outside the build: rtl/ and tb/ hold ECO 1's patches, and these rules run
# as written at commit 97bc898, whose Makefile includes this file.

# The ECO moves no lane pin, so the top's own layout is kept whole and its
# final files are copies of the release's. Only the GDS is merged again, with
# the ECO lane's.
ECO1_TOP_DIR := $(ECO1_DIR)/top
ECO1_TOP_COPIES := synth.v 2_2_scan.def final.odb final.def final.v final.spef
ECO1_TOP_BLOCKS := BLOCK_LEFS=$(abspath $(ECO1_LANE_DIR)/ssa_lane.lef) BLOCK_LIBS=$(abspath $(ECO1_LANE_DIR)/ssa_lane_slow.lib) \
  BLOCK_LIBS_FF=$(abspath $(ECO1_LANE_DIR)/ssa_lane_fast.lib) BLOCK_LIBS_TT=$(abspath $(ECO1_LANE_DIR)/ssa_lane_typical.lib)

$(addprefix $(ECO1_TOP_DIR)/,$(ECO1_TOP_COPIES)): $(ECO1_TOP_DIR)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)/logs
	cp -p $< $@

$(ECO1_TOP_DIR)/reports/scan_chains.txt: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp -p $(TOP_DIR)/reports/* $(@D)/

$(ECO1_TOP_DIR)/final.gds: $(ECO1_TOP_DIR)/final.def $(ECO1_LANE_DIR)/final.gds $(ECO1_LANE_DIR)/ssa_lane.lef flow/gds_merge.py
	$(call gds_merge,$(ECO1_TOP_DIR)/final.def,$@,$(abspath $(ECO1_LANE_DIR)/final.gds),fakeram*,$(abspath $(ECO1_LANE_DIR)/ssa_lane.lef))

# worst clock-pin slew of each tree at TT, with the ECO lane's views
$(ECO1_TOP_DIR)/reports/final.clock_slew_tt.txt: $(ECO1_TOP_DIR)/final.odb $(ECO1_TOP_DIR)/reports/scan_chains.txt \
  $(ECO1_LANE_DIR)/ssa_lane_typical.lib flow/clock_slew.tcl
	$(call layout_step,flow/clock_slew.tcl,$(ECO1_TOP_DIR),$(TOP_SDC),$(ECO1_TOP_BLOCKS),clock_slew)

.PHONY: eco1-flow-top
eco1-flow-top: $(addprefix $(ECO1_TOP_DIR)/,$(ECO1_TOP_COPIES)) $(ECO1_TOP_DIR)/reports/scan_chains.txt \
  $(ECO1_TOP_DIR)/final.gds $(ECO1_TOP_DIR)/reports/final.clock_slew_tt.txt

# hand-off set of ECO 1, from the ECO's databases
# The top was placed with release 1.0's lane LEF, which the ECO lane's must
# equal.
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_LANE_DIR=$(ECO1_LANE_DIR) HANDOFF_TOP_DIR=$(ECO1_TOP_DIR) \
	  HANDOFF_DIR=build/handoff-eco1 HANDOFF_WORK=build/handoff-eco1-work \
	  HANDOFF_PLACED_LANE_LEF=$(LANE_DIR)/ssa_lane.lef HANDOFF_TOP_FLOORPLAN=$(TOP_DIR)/2_1_floorplan.odb \
	  HANDOFF_CHANGE="ECO 1 (eco/eco1) on release 1.0's routed lane, in a top that keeps release 1.0's layout"
