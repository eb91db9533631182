# Project's own sign-off checks
# Include after tools/tools.mk, which names the tools.

OWN_DIR ?= build/own
OWN_RUN = cd $(CURDIR) && LAYOUT_TOOL="$(LAYOUT_TOOL)" SIM_TOOL="$(SIM_TOOL)" PLATFORM_DIR="$(PLATFORM_DIR)" \
  $(PYTHON) scripts/own
OWN_LANE_DIR ?= build/lane
OWN_TOP_DIR ?= build/top
OWN_LANE_DESIGN ?= designs/ssa_lane.json
OWN_LANE_FLOORPLAN ?= $(OWN_LANE_DIR)/2_2_scan.def
OWN_TOP_DESIGN ?= designs/ssa_top.json
OWN_SCHEDULE ?= doc/clock_schedule.rst

# latest DEF of a level
own_latest_def = $(firstword $(wildcard $(foreach stage,final 5_route 4_cts 4_groute 3_place,$(1)/$(stage).def)) $(1)/final.def)

.PHONY: own-lane own-top own-test

# Each check runs even when one before it fails, and the target fails if any did.
own-lane:
	@status=0; \
	$(OWN_RUN)/cell_mix.py --level ssa_lane --def $(call own_latest_def,$(OWN_LANE_DIR)) \
	  --floorplan-def $(OWN_LANE_FLOORPLAN) || status=1; \
	$(OWN_RUN)/clock_tree.py --level ssa_lane --lane-dir $(OWN_LANE_DIR) --work-dir $(OWN_DIR)/clock_tree || status=1; \
	$(OWN_RUN)/xstate_sim.py --level ssa_lane --design $(OWN_LANE_DESIGN) --work-dir $(OWN_DIR)/xstate || status=1; \
	$(OWN_RUN)/xstate_sim.py --level ssa_lane --netlist --lane-netlist $(OWN_LANE_DIR)/synth.v \
	  --work-dir $(OWN_DIR)/xstate || status=1; \
	$(OWN_RUN)/scan_shift.py --level ssa_lane --lane-dir $(OWN_LANE_DIR) --work-dir $(OWN_DIR)/scan_shift || status=1; \
	$(OWN_RUN)/check_lane_views.py --database $(OWN_LANE_DIR)/final.odb --spef $(OWN_LANE_DIR)/final.spef \
	  --views $(OWN_LANE_DIR) --work-dir $(OWN_DIR)/check_lane_views || status=1; \
	exit $$status

own-top:
	@status=0; \
	$(OWN_RUN)/cell_mix.py --level ssa_top --def $(call own_latest_def,$(OWN_TOP_DIR)) \
	  --floorplan-def $(OWN_TOP_DIR)/2_2_scan.def --lef $(OWN_LANE_DIR)/ssa_lane.lef || status=1; \
	$(OWN_RUN)/clock_tree.py --level ssa_top --schedule $(OWN_SCHEDULE) --lane-dir $(OWN_LANE_DIR) --top-dir $(OWN_TOP_DIR) \
	  --work-dir $(OWN_DIR)/clock_tree || status=1; \
	$(OWN_RUN)/clock_tree.py --level ssa_top --schedule $(OWN_SCHEDULE) --corner FF --lane-dir $(OWN_LANE_DIR) --top-dir $(OWN_TOP_DIR) \
	  --work-dir $(OWN_DIR)/clock_tree || status=1; \
	$(OWN_RUN)/flat_timing.py --lane-dir $(OWN_LANE_DIR) --top-dir $(OWN_TOP_DIR) \
	  --work-dir $(OWN_DIR)/flat_timing || status=1; \
	$(OWN_RUN)/xstate_sim.py --level ssa_top --design $(OWN_TOP_DESIGN) --work-dir $(OWN_DIR)/xstate || status=1; \
	$(OWN_RUN)/xstate_sim.py --level ssa_top --netlist --lane-netlist $(OWN_LANE_DIR)/synth.v \
	  --top-netlist $(OWN_TOP_DIR)/synth.v --work-dir $(OWN_DIR)/xstate || status=1; \
	$(OWN_RUN)/scan_shift.py --level ssa_top --lane-dir $(OWN_LANE_DIR) --top-dir $(OWN_TOP_DIR) \
	  --work-dir $(OWN_DIR)/scan_shift || status=1; \
	exit $$status

# each script seen to fail on a bad input
own-test:
	cd $(CURDIR) && LAYOUT_TOOL="$(LAYOUT_TOOL)" SIM_TOOL="$(SIM_TOOL)" $(PYTHON) -m pytest -q scripts/own
