# ECO 1 on release 1.0: a frame cut by the full receive FIFO
# Outside the build: rtl/ and tb/ hold ECO 1's patches, and these rules run
# as written at commit 97bc898, whose Makefile includes this file.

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

# layout ECO on release 1.0's routed lane, before fill
# The stage writes the start's netlist, matches it against the patched
# synthesis by function, and edits, places and routes only what changed.
ECO1_START := build/lane/5_eco.odb
ECO1_PREFIX := eco1_
ECO_LIBERTY = $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
  AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,\
  --liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
ECO1_MATCH = $(PYTHON) flow/functional_eco.py --sat "$(SAT_SOLVER)" --jobs $(FLOW_THREADS) --top ssa_lane $(ECO_LIBERTY) --ignore-port 'scan_out*'

$(ECO1_LANE_DIR)/eco.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/functional_eco.tcl flow/functional_eco.tcl \
	  flow/functional_eco.py flow/write_netlist.tcl flow/eco.tcl $(LANE_SDC) $(LANE_SHIFT_SDC))

$(ECO1_LANE_DIR)/5_eco.odb: $(ECO1_START) $(ECO1_LANE_DIR)/synth.v $(ECO1_LANE_DIR)/eco.stamp
	$(call layout_step,flow/write_netlist.tcl,$(ECO1_LANE_DIR),$(LANE_SDC),\
	  NETLIST_DATABASE=$(ECO1_START) NETLIST_FILE=$(ECO1_LANE_DIR)/eco_start.v,eco_start)
	@echo "eco1: matching $(ECO1_LANE_DIR)/synth.v against $(ECO1_START)"
	@mkdir -p $(ECO1_LANE_DIR)/reports
	@$(ECO1_MATCH) --new $(ECO1_LANE_DIR)/synth.v --routed $(ECO1_LANE_DIR)/eco_start.v --prefix $(ECO1_PREFIX) \
	  --inverter INVx1_ASAP7_75t_R --edits $(ECO1_LANE_DIR)/eco_edits.tcl --report $(ECO1_LANE_DIR)/reports/eco_match.txt \
	  > $(ECO1_LANE_DIR)/logs/eco_match.log 2>&1; \
	  status=$$?; grep '^eco:' $(ECO1_LANE_DIR)/logs/eco_match.log | tail -4; exit $$status
	$(call layout_step,flow/ssa_lane/functional_eco.tcl,$(ECO1_LANE_DIR),$(LANE_SDC),\
	  FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC) ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_LANE_DIR)/eco_edits.tcl)

# fill, final database and reports, with the release's scripts
$(ECO1_LANE_DIR)/final.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/final.tcl flow/gds_merge.py $(LANE_SDC))

$(ECO1_LANE_DIR)/final.odb: $(ECO1_LANE_DIR)/5_eco.odb $(ECO1_LANE_DIR)/final.stamp
	$(call layout_step,flow/ssa_lane/final.tcl,$(ECO1_LANE_DIR),$(LANE_SDC))

$(ECO1_LANE_DIR)/reports/final.clock_slew_tt.txt: $(ECO1_LANE_DIR)/final.odb flow/clock_slew.tcl
	$(call layout_step,flow/clock_slew.tcl,$(ECO1_LANE_DIR),$(LANE_SDC),,clock_slew)

$(ECO1_LANE_DIR)/final.gds: $(ECO1_LANE_DIR)/final.odb
	$(call gds_merge,$(ECO1_LANE_DIR)/final.def,$@)

# prove the final netlist equal to the patched synthesis at every register input
$(ECO1_LANE_DIR)/reports/eco_proof.txt: $(ECO1_LANE_DIR)/final.odb
	@echo "eco1: proving $(ECO1_LANE_DIR)/final.v against $(ECO1_LANE_DIR)/synth.v"
	@$(ECO1_MATCH) --check --new $(ECO1_LANE_DIR)/synth.v --routed $(ECO1_LANE_DIR)/final.v \
	  --report $(ECO1_LANE_DIR)/reports/eco_proof.txt > $(ECO1_LANE_DIR)/logs/eco_proof.log 2>&1; \
	  status=$$?; grep '^eco:' $(ECO1_LANE_DIR)/logs/eco_proof.log | tail -2; \
	  if [ $$status -eq 0 ]; then grep '^eco: PASS' $(ECO1_LANE_DIR)/logs/eco_proof.log > $@; fi; exit $$status

# the proof seen to fail: release 1.0's synthesis against the ECO's netlist
# The ECO changed the function of 203 registers, so the proof must name one.
.PHONY: eco1-proof-fault
eco1-proof-fault: $(ECO1_LANE_DIR)/final.odb $(LANE_DIR)/synth.v
	@mkdir -p $(ECO1_DIR)/proof-fault
	@if $(ECO1_MATCH) --check --new $(LANE_DIR)/synth.v --routed $(ECO1_LANE_DIR)/final.v \
	  --report $(ECO1_DIR)/proof-fault/eco_proof.txt > $(ECO1_DIR)/proof-fault/eco_proof.log 2>&1; then \
	  echo "eco1: FAIL: the proof passed release 1.0's synthesis against the ECO's netlist"; exit 1; fi; \
	  grep '^eco: FAIL: .* differs from ' $(ECO1_DIR)/proof-fault/eco_proof.log || \
	  { echo "eco1: FAIL: the proof stopped without naming a difference"; exit 1; }; \
	  echo "eco1: the proof failed on release 1.0's synthesis, as it must"

# lane views for the top, each in a session of its own
$(ECO1_LANE_DIR)/abstract.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/abstract.tcl $(LANE_SDC))

$(ECO1_LANE_DIR)/ssa_lane.lef: $(ECO1_LANE_DIR)/final.odb $(ECO1_LANE_DIR)/abstract.stamp
	$(call layout_step,flow/abstract.tcl,$(ECO1_LANE_DIR),$(LANE_SDC),DESIGN=ssa_lane VIEW_STAGE=final VIEW_CORNER=lef,abstract_lef)

$(ECO1_LANE_DIR)/ssa_lane_%.lib: $(ECO1_LANE_DIR)/final.odb $(ECO1_LANE_DIR)/abstract.stamp
	$(call layout_step,flow/abstract.tcl,$(ECO1_LANE_DIR),$(LANE_SDC),DESIGN=ssa_lane VIEW_STAGE=final VIEW_CORNER=$*,abstract_$*)

ECO1_LANE_VIEWS := $(addprefix $(ECO1_LANE_DIR)/,ssa_lane.lef ssa_lane_slow.lib ssa_lane_typical.lib ssa_lane_fast.lib)

# equivalence of the final netlist with the patched RTL, scan held off
.PHONY: eco1-lane-eco eco1-lane-final eco1-lane-views eco1-lane-equiv eco1-flow-lane
eco1-lane-eco: $(ECO1_LANE_DIR)/5_eco.odb
eco1-lane-final: $(ECO1_LANE_DIR)/final.odb $(ECO1_LANE_DIR)/final.gds $(ECO1_LANE_DIR)/reports/final.clock_slew_tt.txt \
  $(ECO1_LANE_DIR)/reports/eco_proof.txt
eco1-lane-views: $(ECO1_LANE_VIEWS)
eco1-lane-equiv: $(ECO1_LANE_DIR)/final.odb
	$(EQUIV_RUN) --job tools/equiv_lane.yaml --design designs/ssa_lane_eco1.json \
	  --netlist $(ECO1_LANE_DIR)/final.v --stages $(ECO1_LANE_DIR)/stages --work $(ECO1_DIR)/equiv/lane \
	  --remove-port scan_out
eco1-flow-lane: eco1-lane-final eco1-lane-views

.PHONY: eco1-picture
# ECO 1 on the lane, against the release it started from
ECO1_PICTURE_START = $(LANE_DIR)/final.def
ECO1_PICTURE_FINAL = $(ECO1_LANE_DIR)/final.def
ECO1_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco1-picture:
	$(PICTURE_PYTHON) scripts/eco_picture.py --start $(ECO1_PICTURE_START) --final $(ECO1_PICTURE_FINAL) \
	  --lef $(ECO1_PICTURE_LEFS) --title "ECO 1 on ssa_lane" --out runs/eco1_lane.png
