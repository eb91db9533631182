# Sukkur-SSA build

SHELL := /bin/bash
.DEFAULT_GOAL := test

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include scripts/equiv.mk
include scripts/own/own.mk
include scripts/hold_classes.mk
include scripts/path_classes.mk
include scripts/picture.mk
include flow/handoff.mk

# test command: function checks, reference model, flow at full size, early sign-off
# The checks that need no layout run beside the flow, in at most TEST_JOBS
# jobs, each with its thread count fixed.
TEST_JOBS ?= 3
.PHONY: test test-checks test-layout
test: lock
	$(MAKE) --no-print-directory -j $(TEST_JOBS) test-checks test-layout

test-checks: function function-1300 reference own-test hold-classes-test top-picture-test

# The 1,300 MHz grade goes as far as the top's placement and the early
# sign-off of both levels.
test-layout:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory equiv early slack
	$(MAKE) --no-print-directory GRADE=1300 flow-lane top-place
	$(MAKE) --no-print-directory GRADE=1300 early

.PHONY: lock
lock:
	$(SIGNOFF) lock

# design, bench and mutants of each level
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-lane function-top
function: function-lane function-top

# Each run takes FUNCTION_CORES cores, so that it can share the machine with the flow.
FUNCTION_CORES ?= 4

function-lane:
	$(SIGNOFF) run signoff/ssa_lane.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function-lane

function-top:
	$(SIGNOFF) run signoff/ssa_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function-top

# design and bench of the 1,300 MHz grade
.PHONY: function-1300
function-1300:
	$(SIGNOFF) run signoff/ssa_lane_1300.toml --only lock,design,bench -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function-lane-1300
	$(SIGNOFF) run signoff/ssa_top_1300.toml --only lock,design,bench -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function-top-1300

# reference model
.PHONY: reference
reference:
	$(PYTHON) -m pytest -q model

# Murphi models, outside CI
.PHONY: model
model:
	model/check.sh model/link_protocol.m RESETS=0
	model/check.sh model/link_protocol.m
	model/check.sh model/link_protocol.m RESET_FIRST_ROUND=0 PROGRESS=0
	model/check.sh model/tag_lookup.m
	model/check.sh --fails "no request held from one connection into the next" model/link_protocol.m REFUSE_AT_CLOSE=0 RESETS=0
	model/check.sh --fails "nothing written before a tx reset is read after it" model/link_protocol.m RESET_CLEARS_RXQ=0
	model/check.sh --fails "response out of order" model/link_protocol.m HOST_REPEATS=1
	model/check.sh --fails "response out of order" model/link_protocol.m NAK_DISCARDS=0 RESETS=0
	model/check.sh --fails "deadlock" model/link_protocol.m HOLD_LEADING_ONLY=0 RESETS=0
	model/check.sh --fails "more than one receive credit outstanding|a grant made after the toggle is lost in the new base" model/link_protocol.m GRANT_IN_CONNECTION=0 RESETS=0
	model/check.sh --fails "deadlock" model/link_protocol.m HOST_RESENDS_LOST=0
	model/check.sh --fails "lane write-back lost behind another" model/tag_lookup.m LOOKUP_SPACING=1
	model/check.sh --fails "frame sent to another initiator than its command's" model/tag_lookup.m UPDATE_INITIATOR_WHILE_PENDING=0

# placed instances of the whole adapter, eight lanes and the top
.PHONY: instance-count
instance-count:
	$(PYTHON) scripts/instance_count.py --lane-def $(LANE_DIR)/final.def --top-def $(TOP_DIR)/final.def

# benches at the ends of the depth range
.PHONY: bench-depths
bench-depths:
	$(PYTHON) scripts/bench_depths.py

# flow at full size, as far as it goes
.PHONY: flow
flow: flow-lane flow-top

# constraints and taps of each placed level, at the grade that GRADE names
GRADE_CONFIG := $(if $(GRADE_SUFFIX),_$(GRADE))
.PHONY: early early-lane early-top
early: early-lane early-top

early-lane: $(LANE_DIR)/3_place.odb
	$(SIGNOFF) run signoff/ssa_lane$(GRADE_CONFIG).toml --early $(LANE_DIR)/3_place.def --out $(SIGNOFF_OUT)/early-lane$(GRADE_SUFFIX)

early-top: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/ssa_top$(GRADE_CONFIG).toml --early $(TOP_DIR)/3_place.def --out $(SIGNOFF_OUT)/early-top$(GRADE_SUFFIX)

# worst slack of the last stage against the open items
.PHONY: slack
slack: build/lane/final.odb build/top/final.odb
	$(PYTHON) scripts/check_slack.py --level ssa_lane --stage final --report build/lane/reports/final.timing.txt \
	  --hold-report build/lane/reports/final.hold.txt
	$(PYTHON) scripts/check_slack.py --level ssa_top --stage final --report build/top/reports/final.timing.txt \
	  --hold-report build/top/reports/final.hold.txt

# both levels rebuilt and signed off, with the own checks
# The lane's layout runs at 8 threads, then the lane's sign-off (4) beside
# the top's layout (8), then the top's sign-off (8) alone, since the top's
# own checks read the lane's sign-off report.
# SIGNOFF_ARGS adds options to every run, such as --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := signoff-flow-lane signoff-lane signoff-own-lane signoff-flow-top signoff-top signoff-own-top
.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_STEPS); status=$$?; \
	echo "signoff: both levels in $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

signoff-flow-lane:
	$(MAKE) --no-print-directory flow-lane FLOW_THREADS=8

signoff-lane: signoff-flow-lane
	$(SIGNOFF) run signoff/ssa_lane.toml -j 4 $(SIGNOFF_ARGS)

signoff-own-lane: signoff-lane
	$(MAKE) --no-print-directory own-lane

signoff-flow-top: signoff-flow-lane
	$(MAKE) --no-print-directory flow-top FLOW_THREADS=8

signoff-top: signoff-flow-top signoff-lane
	$(SIGNOFF) run signoff/ssa_top.toml -j 8 $(SIGNOFF_ARGS)

signoff-own-top: signoff-top
	$(MAKE) --no-print-directory own-top

# the 1,300 MHz grade: release 1.1's function with core_clk at 769.2 ps
# Both levels build in folders of their own with the same scripts (GRADE in
# flow/flow.mk), keep the 1,200 MHz grade's pins, and are signed off with
# the own checks. The lane's layout runs at 8 threads, then the lane's
# sign-off (4) beside the top's layout (8), then the top's sign-off (8)
# alone, since the top's own checks read the lane's sign-off report.
GRADE_1300 := $(MAKE) --no-print-directory GRADE=1300
GRADE_1300_OWN := OWN_LANE_DIR=build/lane-1300 OWN_TOP_DIR=build/top-1300 OWN_DIR=build/own-1300 \
  OWN_LANE_DESIGN=designs/ssa_lane_1300.json OWN_TOP_DESIGN=designs/ssa_top_1300.json \
  OWN_SCHEDULE=doc/clock_schedule_1300.rst
GRADE_1300_STEPS := signoff-1300-flow-lane signoff-1300-lane signoff-1300-own-lane signoff-1300-flow-top \
  signoff-1300-top signoff-1300-own-top
.PHONY: signoff-1300 $(GRADE_1300_STEPS)
signoff-1300:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(GRADE_1300_STEPS); status=$$?; \
	echo "signoff-1300: both levels of the grade in $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

signoff-1300-flow-lane:
	$(GRADE_1300) flow-lane FLOW_THREADS=8

signoff-1300-lane: signoff-1300-flow-lane
	$(SIGNOFF) run signoff/ssa_lane_1300.toml -j 4 $(SIGNOFF_ARGS)

signoff-1300-own-lane: signoff-1300-lane
	$(GRADE_1300) own-lane $(GRADE_1300_OWN)

signoff-1300-flow-top: signoff-1300-flow-lane
	$(GRADE_1300) flow-top FLOW_THREADS=8

signoff-1300-top: signoff-1300-flow-top signoff-1300-lane
	$(SIGNOFF) run signoff/ssa_top_1300.toml -j 8 $(SIGNOFF_ARGS)

signoff-1300-own-top: signoff-1300-top
	$(GRADE_1300) own-top $(GRADE_1300_OWN)
