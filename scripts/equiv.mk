# Equivalence of the routed netlists
# Include after flow/flow.mk, which names the build folders and SRAM views.

EQUIV_DIR ?= build/equiv
EQUIV_RUN = SYNTH_TOOL="$(SYNTH_TOOL)" EQUIV_TOOL="$(EQUIV_TOOL)" python3 tools/equiv.py --platform $(PLATFORM_DIR)
EQUIV_LANE_NETLIST ?= $(LANE_DIR)/final.v
EQUIV_LANE_STAGES ?= $(LANE_DIR)/stages
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/final.v
EQUIV_TOP_STAGES ?= $(TOP_DIR)/stages

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

# lane with scan held off
equiv-lane:
	$(EQUIV_RUN) --job tools/equiv_lane.yaml --design designs/ssa_lane.json \
	  --netlist $(EQUIV_LANE_NETLIST) --stages $(EQUIV_LANE_STAGES) --work $(EQUIV_DIR)/lane \
	  --remove-port scan_out

# top logic, with the lanes and SRAMs compared at their pins
equiv-top:
	$(EQUIV_RUN) --job tools/equiv_top.yaml --design designs/ssa_top.json \
	  --netlist $(EQUIV_TOP_NETLIST) --stages $(EQUIV_TOP_STAGES) --work $(EQUIV_DIR)/top \
	  --blackbox ssa_lane $(addprefix --macro-lib ,$(TOP_MACRO_VIEWS)) --remove-port scan_out
