# Tools of the flow

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
SAT_SOLVER ?= $(EQUIV_TOOL) sat
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_THREADS ?= 8
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# synthesis of one level
# $(call synthesize,top,folder,constraints,sources,macro views,black boxes)
# The stages folder guides the equivalence check and leaves the netlist as it is.
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	@rm -rf $(2)/stages
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
	  SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACK_BOXES="$(6)" SYNTH_STAGES=$(2)/stages \
	  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1; \
	  status=$$?; grep '^synthesis:' $(2)/synth.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(2)/synth.log; exit $$status; fi
endef

# one layout step on a flow script
# $(call layout_step,script,folder,constraints,further environment,log name)
# The log takes the script's name unless one is given.
define layout_step
	@mkdir -p $(2)/logs
	@echo "layout: $(1) in $(2)"
	@log=$(2)/logs/$(if $(5),$(5),$(notdir $(basename $(1)))).log; \
	  BUILD_DIR=$(2) FLOW_SDC=$(3) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $$log 2>&1; \
	  status=$$?; grep '^flow:' $$log; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; exit $$status; fi
endef

# tool versions
.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done
