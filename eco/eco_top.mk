# ECO 1 at the top: release 1.0's routed top with the ECO lane's views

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
