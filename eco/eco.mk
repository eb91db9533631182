# ECO 1 on release 1.0: a frame cut by the full receive FIFO

# The patches apply to a copy of the sources, so that release 1.0 still
# builds from the tree as it stands.
ECO1_DIR := build/eco1
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv))

$(ECO1_DIR)/tree.stamp: flow-force
	$(call content_stamp,$(ECO1_SOURCES) $(ECO1_PATCHES))

$(ECO1_TREE)/patched: $(ECO1_DIR)/tree.stamp
	@echo "eco1: patching a copy of rtl/ and tb/ in $(ECO1_TREE)"
	@rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE) && cp -r rtl tb $(ECO1_TREE)/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_TREE) < $$patch || exit 1; done
	@touch $@

.PHONY: eco1-tree
eco1-tree: $(ECO1_TREE)/patched

# lane synthesis of the patched RTL, with the release's script and constraints
ECO1_LANE_DIR := $(ECO1_DIR)/lane
ECO1_LANE_RTL = $(ECO1_TREE)/rtl/common/ssa_pkg.sv \
  $(addprefix $(ECO1_TREE)/,$(sort $(filter-out rtl/common/ssa_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/lane/*.sv)))

$(ECO1_LANE_DIR)/synth.stamp: flow-force $(ECO1_TREE)/patched
	$(call content_stamp,$(ECO1_LANE_RTL) tools/synth.tcl $(LANE_SDC))

$(ECO1_LANE_DIR)/synth.v: $(ECO1_LANE_DIR)/synth.stamp
	$(call synthesize,ssa_lane,$(ECO1_LANE_DIR),$(LANE_SDC),$(ECO1_LANE_RTL),,)

.PHONY: eco1-lane-synth
eco1-lane-synth: $(ECO1_LANE_DIR)/synth.v
