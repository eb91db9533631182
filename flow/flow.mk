# Flow targets

# Each stage reads the database of the stage before it. A stage also depends
# on a stamp of its scripts and settings, which changes only with their
# content, so a run restarts from the first stage whose inputs changed.

FLOW_COMMON := flow/common.tcl flow/platform.tcl

# stamp of the content of some files
# Each make writes its own trial copy, so that two makes can stamp at once.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: flow-force
flow-force:

# GDS of a routed block: its DEF merged with the kit's cell layouts in KLayout
# $(call gds_merge,def,gds,block GDS files,cells allowed to stay empty,block LEF files)
define gds_merge
	@echo "gds: $(2)"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$(1) -rd gds_file=$(2) -rd platform_dir=$(PLATFORM_DIR) \
	  -rd block_gds="$(3)" -rd allow_empty="$(4)" -rd block_lef="$(5)" \
	  > $(dir $(2))logs/gds_merge.log 2>&1; \
	  status=$$?; grep '^gds:' $(dir $(2))logs/gds_merge.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(dir $(2))logs/gds_merge.log; exit $$status; fi
endef

# speed grade
# GRADE names it in MHz, and the constraints read it as SSA_GRADE. The
# 1,200 MHz grade builds rtl/ in build/lane and build/top. Another grade
# builds rtl/ in folders of its own, with the same scripts.
GRADE ?= 1200
export SSA_GRADE := $(GRADE)
GRADE_SUFFIX := $(if $(filter 1200,$(GRADE)),,-$(GRADE))

# Another grade takes the 1,200 MHz grade's pins from its floorplans, which
# its floorplan stamps build first.
GRADE_PINS_LANE := $(if $(GRADE_SUFFIX),build/lane/2_1_floorplan.def)
GRADE_PINS_TOP := $(if $(GRADE_SUFFIX),build/top/2_1_floorplan.def)

# lane sources
# LANE_DEPTH picks another word FIFO depth in a folder of its own, through a
# copy of the package.
LANE_DEPTH ?=
LANE_DIR := build/lane$(if $(LANE_DEPTH),-depth$(LANE_DEPTH))$(GRADE_SUFFIX)
LANE_SDC := constraints/ssa_lane_func.sdc
LANE_SHIFT_SDC := constraints/ssa_lane_shift.sdc
LANE_PACKAGE := $(if $(LANE_DEPTH),$(LANE_DIR)/package/ssa_pkg.sv,rtl/common/ssa_pkg.sv)
LANE_RTL = $(LANE_PACKAGE) \
  $(sort $(filter-out rtl/common/ssa_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/lane/*.sv))

$(LANE_DIR)/package/ssa_pkg.sv: rtl/common/ssa_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int WORD_FIFO_DEPTH = )[0-9]+/\1$(LANE_DEPTH)/' $< > $@

# lane synthesis
$(LANE_DIR)/synth.stamp: flow-force $(if $(LANE_DEPTH),$(LANE_PACKAGE))
	$(call content_stamp,$(LANE_RTL) tools/synth.tcl $(LANE_SDC))

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	$(call synthesize,ssa_lane,$(LANE_DIR),$(LANE_SDC),$(LANE_RTL),,)

# lane layout stages
$(LANE_DIR)/floorplan.stamp: flow-force
	$(if $(GRADE_PINS_LANE),@$(MAKE) --no-print-directory lane-floorplan GRADE=1200 LANE_DEPTH=)
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/floorplan.tcl flow/ssa_lane/pins.def $(LANE_SDC) $(GRADE_PINS_LANE))

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/synth.v $(LANE_DIR)/floorplan.stamp
	$(call layout_step,flow/ssa_lane/floorplan.tcl,$(LANE_DIR),$(LANE_SDC),$(if $(GRADE_PINS_LANE),GRADE_PINS_DEF=$(GRADE_PINS_LANE)))

$(LANE_DIR)/scan.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/scan_swap.tcl)

$(LANE_DIR)/2_2_scan.odb: $(LANE_DIR)/2_1_floorplan.odb $(LANE_DIR)/scan.stamp
	$(call layout_step,flow/scan_swap.tcl,$(LANE_DIR),$(LANE_SDC))

$(LANE_DIR)/pdn.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/pdn.tcl)

$(LANE_DIR)/2_3_pdn.odb: $(LANE_DIR)/2_2_scan.odb $(LANE_DIR)/pdn.stamp
	$(call layout_step,flow/ssa_lane/pdn.tcl,$(LANE_DIR),$(LANE_SDC))

$(LANE_DIR)/place.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/place.tcl flow/scan_stitch.tcl $(LANE_SDC))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_3_pdn.odb $(LANE_DIR)/place.stamp
	$(call layout_step,flow/ssa_lane/place.tcl,$(LANE_DIR),$(LANE_SDC))

$(LANE_DIR)/cts.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/cts.tcl $(LANE_SDC) $(LANE_SHIFT_SDC))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/3_place.odb $(LANE_DIR)/cts.stamp
	$(call layout_step,flow/ssa_lane/cts.tcl,$(LANE_DIR),$(LANE_SDC),FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC))

$(LANE_DIR)/route.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/route.tcl $(LANE_SDC) $(LANE_SHIFT_SDC))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/4_cts.odb $(LANE_DIR)/route.stamp
	$(call layout_step,flow/ssa_lane/route.tcl,$(LANE_DIR),$(LANE_SDC),FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC))

# ECO on the routed layout; it changes nothing when nothing fails
$(LANE_DIR)/eco.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/eco.tcl flow/eco.tcl $(LANE_SDC) $(LANE_SHIFT_SDC))

$(LANE_DIR)/5_eco.odb: $(LANE_DIR)/5_route.odb $(LANE_DIR)/eco.stamp
	$(call layout_step,flow/ssa_lane/eco.tcl,$(LANE_DIR),$(LANE_SDC),FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC))

# hold ECO at FF alone, whose shift budgets count from the FF mean as sign-off's do
$(LANE_DIR)/eco_fast.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/eco_fast.tcl flow/eco.tcl $(LANE_SDC) $(LANE_SHIFT_SDC))

$(LANE_DIR)/5_eco_fast.odb: $(LANE_DIR)/5_eco.odb $(LANE_DIR)/eco_fast.stamp
	$(call layout_step,flow/ssa_lane/eco_fast.tcl,$(LANE_DIR),$(LANE_SDC),FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC))

$(LANE_DIR)/final.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_lane/setup.tcl flow/ssa_lane/final.tcl flow/gds_merge.py $(LANE_SDC))

$(LANE_DIR)/final.odb: $(LANE_DIR)/5_eco_fast.odb $(LANE_DIR)/final.stamp
	$(call layout_step,flow/ssa_lane/final.tcl,$(LANE_DIR),$(LANE_SDC))

# worst clock-pin slew of each tree at TT
$(LANE_DIR)/reports/final.clock_slew_tt.txt: $(LANE_DIR)/final.odb flow/clock_slew.tcl
	$(call layout_step,flow/clock_slew.tcl,$(LANE_DIR),$(LANE_SDC),,clock_slew)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb
	$(call gds_merge,$(LANE_DIR)/final.def,$@)

# lane views for the top
# The routed block's LEF, and one Liberty view a corner, each written in a
# session of its own.
$(LANE_DIR)/abstract.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/abstract.tcl $(LANE_SDC))

$(LANE_DIR)/ssa_lane.lef: $(LANE_DIR)/final.odb $(LANE_DIR)/abstract.stamp
	$(call layout_step,flow/abstract.tcl,$(LANE_DIR),$(LANE_SDC),DESIGN=ssa_lane VIEW_STAGE=final VIEW_CORNER=lef,abstract_lef)

$(LANE_DIR)/ssa_lane_%.lib: $(LANE_DIR)/final.odb $(LANE_DIR)/abstract.stamp
	$(call layout_step,flow/abstract.tcl,$(LANE_DIR),$(LANE_SDC),DESIGN=ssa_lane VIEW_STAGE=final VIEW_CORNER=$*,abstract_$*)

LANE_VIEWS := $(LANE_DIR)/ssa_lane.lef $(LANE_DIR)/ssa_lane_slow.lib $(LANE_DIR)/ssa_lane_typical.lib $(LANE_DIR)/ssa_lane_fast.lib

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-cts lane-route lane-eco lane-final lane-views lane-check
lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/2_1_floorplan.odb
lane-scan: $(LANE_DIR)/2_2_scan.odb
lane-pdn: $(LANE_DIR)/2_3_pdn.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-eco: $(LANE_DIR)/5_eco.odb
lane-final: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_DIR)/reports/final.clock_slew_tt.txt
lane-views: $(LANE_VIEWS)
lane-check: $(LANE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/3_place.def --settings flow/ssa_lane/setup.tcl \
	  --scan-report $(LANE_DIR)/reports/2_2_scan.txt --chains

# top sources
# The lanes are hardened blocks, read by their views.
TOP_DIR ?= build/top$(GRADE_SUFFIX)
TOP_SDC := constraints/ssa_top_func.sdc
TOP_RTL = rtl/common/ssa_pkg.sv \
  $(sort $(filter-out rtl/common/ssa_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)) rtl/lane/ssa_lane.sv
TOP_MACRO_VIEWS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TOP_BLOCKS := BLOCK_LEFS=$(abspath $(LANE_DIR)/ssa_lane.lef) BLOCK_LIBS=$(abspath $(LANE_DIR)/ssa_lane_slow.lib) \
  BLOCK_LIBS_FF=$(abspath $(LANE_DIR)/ssa_lane_fast.lib) BLOCK_LIBS_TT=$(abspath $(LANE_DIR)/ssa_lane_typical.lib)

# top synthesis
$(TOP_DIR)/synth.stamp: flow-force
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,ssa_top,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL),$(TOP_MACRO_VIEWS),ssa_lane)

# top layout stages
$(TOP_DIR)/floorplan.stamp: flow-force
	$(if $(GRADE_PINS_TOP),@$(MAKE) --no-print-directory top-floorplan GRADE=1200)
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/floorplan.tcl flow/ssa_top/pins.def $(TOP_SDC) $(GRADE_PINS_TOP))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/synth.v $(LANE_DIR)/ssa_lane.lef $(LANE_DIR)/ssa_lane_slow.lib $(TOP_DIR)/floorplan.stamp
	$(call layout_step,flow/ssa_top/floorplan.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS) $(if $(GRADE_PINS_TOP),GRADE_PINS_DEF=$(GRADE_PINS_TOP)))

$(TOP_DIR)/scan.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/scan_swap.tcl)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/scan.stamp
	$(call layout_step,flow/scan_swap.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS))

$(TOP_DIR)/pdn.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/pdn.tcl)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_2_scan.odb $(TOP_DIR)/pdn.stamp
	$(call layout_step,flow/ssa_top/pdn.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS))

$(TOP_DIR)/place.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/place.tcl flow/scan_stitch.tcl $(TOP_SDC))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_3_pdn.odb $(TOP_DIR)/place.stamp
	$(call layout_step,flow/ssa_top/place.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS))

$(TOP_DIR)/groute.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/groute.tcl $(TOP_SDC))

$(TOP_DIR)/4_groute.odb: $(TOP_DIR)/3_place.odb $(TOP_DIR)/groute.stamp
	$(call layout_step,flow/ssa_top/groute.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS))

# The clock trees, routing and final stages go on from the placement; the
# global route above only reports track demand.
TOP_SHIFT_SDC := constraints/ssa_top_shift.sdc

$(TOP_DIR)/cts.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/cts.tcl $(TOP_SDC) $(TOP_SHIFT_SDC))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(LANE_DIR)/ssa_lane_fast.lib $(TOP_DIR)/cts.stamp
	$(call layout_step,flow/ssa_top/cts.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC))

$(TOP_DIR)/route.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/route.tcl $(TOP_SDC) $(TOP_SHIFT_SDC))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/route.stamp
	$(call layout_step,flow/ssa_top/route.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC))

# ECO on the routed layout; it changes nothing when nothing fails
$(TOP_DIR)/eco.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/eco.tcl flow/eco.tcl $(TOP_SDC) $(TOP_SHIFT_SDC))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_DIR)/eco.stamp
	$(call layout_step,flow/ssa_top/eco.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC))

$(TOP_DIR)/final.stamp: flow-force
	$(call content_stamp,$(FLOW_COMMON) flow/ssa_top/setup.tcl flow/ssa_top/final.tcl $(TOP_SDC))

$(TOP_DIR)/final.odb: $(TOP_DIR)/5_eco.odb $(TOP_DIR)/final.stamp
	$(call layout_step,flow/ssa_top/final.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS))

# worst clock-pin slew of each tree at TT
$(TOP_DIR)/reports/final.clock_slew_tt.txt: $(TOP_DIR)/final.odb flow/clock_slew.tcl
	$(call layout_step,flow/clock_slew.tcl,$(TOP_DIR),$(TOP_SDC),$(TOP_BLOCKS),clock_slew)

# The partitions' layouts come from their own GDS. The kit ships its SRAMs
# as LEF only, so their cells stay empty in the merge.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(LANE_DIR)/final.gds flow/gds_merge.py
	$(call gds_merge,$(TOP_DIR)/final.def,$@,$(abspath $(LANE_DIR)/final.gds),fakeram*,$(abspath $(LANE_DIR)/ssa_lane.lef))

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-groute top-cts top-route top-eco top-final top-check
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-scan: $(TOP_DIR)/2_2_scan.odb
top-pdn: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-groute: $(TOP_DIR)/4_groute.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/reports/final.clock_slew_tt.txt
top-check: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(TOP_DIR)/3_place.def --settings flow/ssa_top/setup.tcl \
	  --scan-report $(TOP_DIR)/reports/2_2_scan.txt --lef $(LANE_DIR)/ssa_lane.lef --chains

.PHONY: flow-lane flow-top
flow-lane: lane-final lane-views lane-check
flow-top: top-groute top-final top-check
