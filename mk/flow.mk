HB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HB_BUILD ?= $(HB_ROOT)/build/flow
HB_RTL_DIR ?= $(HB_ROOT)/rtl
HB_SDC ?= $(HB_ROOT)/constraints/hatchettite_bert.sdc
HB_MACRO_ARRANGEMENT ?= ROW12
HB_VARIANT = $(shell echo $(HB_MACRO_ARRANGEMENT) | tr A-Z a-z)
HB_INPUTS = $(HB_BUILD)/inputs
HB_RESULTS = $(HB_BUILD)/results/asap7/hatchettite_bert

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin.
HB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

HB_OPENROAD_VERSION = 26Q2
HB_YOSYS_VERSION = 0.69

hb_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HB_INPUTS)/flow/config.mk \
  WORK_HOME=$(HB_BUILD) FLOW_VARIANT=$(1) HB_MACRO_ARRANGEMENT=$(HB_MACRO_ARRANGEMENT) \
  DONT_USE_CELLS='$(HB_DONT_USE)'

.PHONY: flow-tools flow-inputs synth floorplan place cts route finish groute flow-check

flow-tools:
	@openroad -version | grep -qw '$(HB_OPENROAD_VERSION)' || \
	  { echo "openroad is not $(HB_OPENROAD_VERSION)"; exit 1; }
	@yosys -V | grep -q '^Yosys $(HB_YOSYS_VERSION)' || \
	  { echo "yosys is not $(HB_YOSYS_VERSION)"; exit 1; }

# Inputs are copied only when their content differs, so make's dates follow content.
flow-inputs: flow-tools
	@test -f $(HB_SDC) || { echo "missing $(HB_SDC)"; exit 1; }
	@test -n "$(wildcard $(HB_RTL_DIR)/*.sv)" || { echo "no RTL in $(HB_RTL_DIR)"; exit 1; }
	@mkdir -p $(HB_INPUTS)/rtl $(HB_INPUTS)/constraints $(HB_INPUTS)/flow
	@rsync -rc --delete --include='*.sv' --exclude='*' $(HB_RTL_DIR)/ $(HB_INPUTS)/rtl/
	@rsync -c $(HB_SDC) $(HB_INPUTS)/constraints/hatchettite_bert.sdc
	@rsync -rc --delete $(HB_ROOT)/flow/ $(HB_INPUTS)/flow/

# Variants run side by side share the synthesis, so only one of them builds it.
synth: flow-inputs
	flock $(HB_BUILD)/.synth.lock $(call hb_orfs,synth) synth

# Each macro arrangement is a flow variant of its own that shares the one synthesis.
HB_SHARED = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json

# The synthesis stamp goes with them, or the variant's new stamp would be newer
# than the shared netlist and the flow would synthesize the same netlist again.
floorplan: synth
	@mkdir -p $(HB_RESULTS)/$(HB_VARIANT) $(HB_BUILD)/stamps/$(HB_VARIANT)
	@for file in $(HB_SHARED); do \
	  cmp -s $(HB_RESULTS)/synth/$$file $(HB_RESULTS)/$(HB_VARIANT)/$$file || \
	    cp -p $(HB_RESULTS)/synth/$$file $(HB_RESULTS)/$(HB_VARIANT)/$$file; \
	done
	@cmp -s $(HB_BUILD)/stamps/synth/synth $(HB_BUILD)/stamps/$(HB_VARIANT)/synth || \
	  cp -p $(HB_BUILD)/stamps/synth/synth $(HB_BUILD)/stamps/$(HB_VARIANT)/synth
	$(call hb_orfs,$(HB_VARIANT)) floorplan

place: floorplan
	$(call hb_orfs,$(HB_VARIANT)) place

cts: place
	$(call hb_orfs,$(HB_VARIANT)) cts

route: cts
	$(call hb_orfs,$(HB_VARIANT)) route

finish: route
	$(call hb_orfs,$(HB_VARIANT)) finish

groute: place
	QT_QPA_PLATFORM=offscreen $(call hb_orfs,$(HB_VARIANT)) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(HB_INPUTS)/flow/scripts/groute.tcl RUN_LOG_NAME_STEM=3_9_groute

flow-check: place
	$(call hb_orfs,$(HB_VARIANT)) run \
	  RUN_SCRIPT=$(HB_INPUTS)/flow/scripts/flow_check.tcl RUN_LOG_NAME_STEM=3_8_flow_check
	$(call hb_orfs,$(HB_VARIANT)) run \
	  RUN_SCRIPT=$(HB_INPUTS)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan
	$(call hb_orfs,$(HB_VARIANT)) run \
	  RUN_SCRIPT=$(HB_INPUTS)/flow/scripts/check_v7_cases.tcl RUN_LOG_NAME_STEM=3_8_check_v7_cases
