VIEWS_BUILD ?= build/views
VIEWS_ODB ?= $(HB_RESULTS)/$(HB_VARIANT)/6_final.odb
VIEWS_PARASITICS ?= spef
VIEWS_THREADS ?= 4
VIEWS_TIME_LIMIT ?= 3600
VIEWS_RUN ?= $(notdir $(patsubst %/,%,$(dir $(abspath $(VIEWS_ODB)))))/$(notdir $(VIEWS_ODB))
VIEWS_LIBERTY_TOLERANCE ?= 5

VIEWS_DIR = $(abspath $(VIEWS_BUILD))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_BASE = $(VIEWS_DIR)/hatchettite_bert
VIEWS_SOURCE = $(basename $(abspath $(VIEWS_ODB)))
VIEWS_KIT = $(FLOW_HOME)/platforms/asap7
VIEWS_SCRIPTS = $(HB_ROOT)/flow/scripts
VIEWS_TESTS = $(HB_ROOT)/tests/views
VIEWS_CASES = $(HB_ROOT)/tests/cases
HANDOFF_DIR = $(HB_ROOT)/handoff
HANDOFF_FILES = $(addprefix $(VIEWS_BASE),.lef _SS.lib _FF.lib _func.sdc _shift.sdc _pins.txt _chains.txt)
VIEWS_SPEF = $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_BASE).spef)

.PHONY: views views-lef-check views-liberty-check views-source handoff

views: $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_SPEF) $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc \
  $(VIEWS_BASE)_SS.lib $(VIEWS_BASE)_FF.lib $(VIEWS_BASE).lef $(VIEWS_BASE)_pins.txt $(VIEWS_BASE)_chains.txt \
  views-lef-check

# Runs an OpenROAD script on $(VIEWS_ODB) in the work folder, or an OpenSTA script
# without the database when the fifth argument is sta. The log must hold no error
# line, and its last line must say that the script wrote its output, which is then
# moved into place from its .part file.
views-tool = $(if $(filter sta,$(1)),sta -exit -no_init -no_splash -threads $(VIEWS_THREADS), \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) -db $(abspath $(VIEWS_ODB)))

views-openroad = \
	command -v $(firstword $(call views-tool,$(5))) > /dev/null || \
	  { echo "$(1): $(firstword $(call views-tool,$(5))) is not installed"; exit 1; }; \
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS); \
	cd $(VIEWS_WORK) && env $(2) timeout $(VIEWS_TIME_LIMIT) $(call views-tool,$(5)) \
	  $(VIEWS_SCRIPTS)/$(3) > $(VIEWS_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	grep '^views: ' $(VIEWS_LOGS)/$(1).log; \
	[ $$status -ne 124 ] || { echo "$(1): ran past $(VIEWS_TIME_LIMIT) s"; exit 1; }; \
	error=$$(grep -E -m 1 '^\[(ERROR|CRITICAL) |^Error' $(VIEWS_LOGS)/$(1).log); \
	[ -z "$$error" ] || { echo "$(1): $$error"; exit 1; }; \
	[ $$status -eq 0 ] && tail -n 1 $(VIEWS_LOGS)/$(1).log | grep -q '^views: wrote ' || \
	  { echo "$(1): failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }; \
	warnings=$$(grep -c '^\[WARNING ' $(VIEWS_LOGS)/$(1).log); \
	[ $$warnings -eq 0 ] || echo "$(1): $$warnings warnings, see $(VIEWS_LOGS)/$(1).log"; \
	for file in $(4); do mv $$file.part $$file; done

# names the database and its date, so that every view follows a change of either
$(VIEWS_WORK)/source: views-source
	@test -r "$(VIEWS_ODB)" || { echo "views: cannot read VIEWS_ODB=$(VIEWS_ODB)"; exit 1; }
	@case "$(VIEWS_PARASITICS)" in spef|estimate) ;; *) echo "views: VIEWS_PARASITICS is spef or estimate"; exit 1;; esac
	@mkdir -p $(@D)
	@printf '%s\n' "$(abspath $(VIEWS_ODB))" "$$(stat -c '%Y %s' $(VIEWS_ODB))" "$(VIEWS_PARASITICS)" "$(VIEWS_RUN)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the kit's Liberty files of a flow corner, exactly as the flow reads them
$(VIEWS_WORK)/SLOW.libs $(VIEWS_WORK)/FAST.libs: $(VIEWS_WORK)/%.libs: $(VIEWS_WORK)/source
	@test -r $(HB_INPUTS)/flow/config.mk || { echo "views: no flow configuration in $(HB_INPUTS)"; exit 1; }
	@$(call hb_orfs,$(HB_VARIANT)) print-$*_LIB_FILES | sed -n 's/^$*_LIB_FILES: //p' > $@.part
	@test -s $@.part || { echo "views: cannot get $*_LIB_FILES from the flow"; exit 1; }
	@for library in $$(cat $@.part); do test -r $$library || { echo "views: cannot read $$library"; exit 1; }; done
	@mv $@.part $@

# GDS
$(VIEWS_BASE).gds: $(VIEWS_WORK)/source
	@test -s $(VIEWS_SOURCE).gds || { echo "views: no GDS beside the database ($(VIEWS_SOURCE).gds)"; exit 1; }
	@[ ! $(VIEWS_SOURCE).gds -ot $(VIEWS_ODB) ] || { echo "views: $(VIEWS_SOURCE).gds is older than the database"; exit 1; }
	@cp $(VIEWS_SOURCE).gds $@.part
	@mv $@.part $@
	@echo "views: wrote $@"

# LEF abstract and the facts it is checked against
$(VIEWS_BASE).lef: $(VIEWS_WORK)/source $(VIEWS_SCRIPTS)/views_lef.tcl
	@$(call views-openroad,lef,VIEWS_RUN=$(VIEWS_RUN) VIEWS_ABSTRACT_LEF=$(VIEWS_WORK)/abstract.lef \
	  VIEWS_METAL_LEF=$(VIEWS_WORK)/metal.lef VIEWS_LEF=$@.part,views_lef.tcl,$@)

$(VIEWS_WORK)/facts.json: $(VIEWS_WORK)/source $(VIEWS_SCRIPTS)/views_facts.tcl
	@$(call views-openroad,facts,VIEWS_FACTS=$@.part,views_facts.tcl,$@)

# The check must pass on the LEF and fail on every bad input made from it, and
# the same is shown on the small block in tests/cases.
views-lef-check: $(VIEWS_BASE).lef $(VIEWS_WORK)/facts.json
	@command -v python3 > /dev/null || { echo "views: python3 is not installed"; exit 1; }
	@rm -f $(VIEWS_DIR)/evidence.txt
	@python3 $(VIEWS_TESTS)/run_lef_check.py --title "small block of tests/cases" --lef $(VIEWS_CASES)/small_block.lef \
	  --facts $(VIEWS_CASES)/small_block.json --work $(VIEWS_WORK)/small_block --evidence $(VIEWS_DIR)/evidence.txt || \
	  { echo "views: the LEF check misjudges the small block, see $(VIEWS_DIR)/evidence.txt"; exit 1; }
	@python3 $(VIEWS_TESTS)/run_lef_check.py --title "$(abspath $(VIEWS_ODB))" --lef $(VIEWS_BASE).lef \
	  --raw $(VIEWS_WORK)/abstract.lef --facts $(VIEWS_WORK)/facts.json --work $(VIEWS_WORK)/bad \
	  --evidence $(VIEWS_DIR)/evidence.txt || \
	  { echo "views: LEF check failed, see $(VIEWS_DIR)/evidence.txt"; exit 1; }

# netlists, the second with supply pins for LVS
$(VIEWS_BASE).v: $(VIEWS_WORK)/source $(VIEWS_SCRIPTS)/views_netlist.tcl
	@$(call views-openroad,netlist,VIEWS_NETLIST=$@.part \
	  VIEWS_SUPPLY_NETLIST=$(VIEWS_BASE)_pwr.v.part,views_netlist.tcl,$@ $(VIEWS_BASE)_pwr.v)

# SPEF from the flow's extraction, or extracted here when the flow wrote none
$(VIEWS_BASE).spef: $(VIEWS_WORK)/source $(VIEWS_SCRIPTS)/views_spef.tcl
	@if [ -s $(VIEWS_SOURCE).spef ]; then \
	  [ ! $(VIEWS_SOURCE).spef -ot $(VIEWS_ODB) ] || { echo "views: $(VIEWS_SOURCE).spef is older than the database"; exit 1; }; \
	  cp $(VIEWS_SOURCE).spef $@.part && mv $@.part $@ && echo "views: wrote $@ from $(VIEWS_SOURCE).spef"; \
	else \
	  $(call views-openroad,spef,VIEWS_KIT=$(VIEWS_KIT) VIEWS_SPEF=$@.part,views_spef.tcl,$@); \
	fi

# SDC of each mode
$(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc: $(VIEWS_BASE)_%.sdc: $(VIEWS_WORK)/source $(VIEWS_SPEF) \
  $(VIEWS_WORK)/SLOW.libs $(VIEWS_WORK)/FAST.libs $(HB_SDC) $(VIEWS_SCRIPTS)/views_sdc.tcl \
  $(VIEWS_SCRIPTS)/views_parasitics.tcl
	@$(call views-openroad,sdc_$*,SIGNOFF_MODE=$* VIEWS_RUN=$(VIEWS_RUN) VIEWS_KIT=$(VIEWS_KIT) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SLOW_LIBS="$$(cat $(VIEWS_WORK)/SLOW.libs)" VIEWS_FAST_LIBS="$$(cat $(VIEWS_WORK)/FAST.libs)" \
	  VIEWS_PROJECT_SDC=$(HB_SDC) VIEWS_SDC=$@.part,views_sdc.tcl,$@)

# Liberty of each corner, one corner to a session
$(VIEWS_BASE)_SS.lib $(VIEWS_BASE)_FF.lib: $(VIEWS_BASE)_%.lib: $(VIEWS_WORK)/source $(VIEWS_SPEF) \
  $(VIEWS_WORK)/SLOW.libs $(VIEWS_WORK)/FAST.libs $(HB_SDC) $(VIEWS_SCRIPTS)/views_liberty.tcl \
  $(VIEWS_SCRIPTS)/views_parasitics.tcl $(VIEWS_WORK)/flat_%.txt
	@$(call views-openroad,liberty_$*,VIEWS_RUN=$(VIEWS_RUN) VIEWS_KIT=$(VIEWS_KIT) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_FLAT_TIMING=$(VIEWS_WORK)/flat_$*.txt \
	  VIEWS_LIBS="$$(cat $(VIEWS_WORK)/$(if $(filter SS,$*),SLOW,FAST).libs)" VIEWS_PROJECT_SDC=$(HB_SDC) \
	  VIEWS_LIBRARY_NAME=hatchettite_bert_$* VIEWS_LIB=$@.part,views_liberty.tcl,$@)

# pin order and scan chain order
$(VIEWS_BASE)_pins.txt $(VIEWS_BASE)_chains.txt &: $(VIEWS_WORK)/source $(VIEWS_SCRIPTS)/views_order.tcl
	@$(call views-openroad,order,VIEWS_RUN=$(VIEWS_RUN) VIEWS_PINS=$(VIEWS_BASE)_pins.txt.part \
	  VIEWS_CHAINS=$(VIEWS_BASE)_chains.txt.part,views_order.tcl,$(VIEWS_BASE)_pins.txt $(VIEWS_BASE)_chains.txt)

# Liberty model against the flat timing, one corner to a session
$(VIEWS_WORK)/flat_SS.txt $(VIEWS_WORK)/flat_FF.txt: $(VIEWS_WORK)/flat_%.txt: $(VIEWS_WORK)/source $(VIEWS_SPEF) \
  $(VIEWS_WORK)/SLOW.libs $(VIEWS_WORK)/FAST.libs $(HB_SDC) $(VIEWS_SCRIPTS)/views_flat_timing.tcl \
  $(VIEWS_SCRIPTS)/views_groups.tcl $(VIEWS_SCRIPTS)/views_parasitics.tcl
	@$(call views-openroad,flat_$*,VIEWS_KIT=$(VIEWS_KIT) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_LIBS="$$(cat $(VIEWS_WORK)/$(if $(filter SS,$*),SLOW,FAST).libs)" VIEWS_PROJECT_SDC=$(HB_SDC) \
	  VIEWS_FLAT_TIMING=$@.part,views_flat_timing.tcl,$@)

# TX data is timed against tx_fclk, which the model does not carry, and hold at
# the outputs is not compared, because each clock-to-output arc has the late
# delay table alone.
$(VIEWS_DIR)/liberty_check_SS.txt $(VIEWS_DIR)/liberty_check_FF.txt: $(VIEWS_DIR)/liberty_check_%.txt: \
  $(VIEWS_BASE)_%.lib $(VIEWS_WORK)/flat_%.txt $(VIEWS_BASE).v $(HB_SDC) $(VIEWS_SCRIPTS)/views_liberty_check.tcl \
  $(VIEWS_SCRIPTS)/views_groups.tcl
	@$(call views-openroad,liberty_check_$*,VIEWS_KIT=$(VIEWS_KIT) VIEWS_CORNER=$* \
	  VIEWS_LIBS="$$(cat $(VIEWS_WORK)/$(if $(filter SS,$*),SLOW,FAST).libs)" VIEWS_MODEL=$(VIEWS_BASE)_$*.lib \
	  VIEWS_FLAT_TIMING=$(VIEWS_WORK)/flat_$*.txt VIEWS_NETLIST=$(VIEWS_BASE).v VIEWS_PROJECT_SDC=$(HB_SDC) \
	  VIEWS_LIBERTY_TOLERANCE=$(VIEWS_LIBERTY_TOLERANCE) VIEWS_UNMODELLED="tx alarm:hold ring_out:hold scan_out:hold" \
	  VIEWS_LIBERTY_CHECK=$@.part,views_liberty_check.tcl,$@,sta)

views-liberty-check: $(VIEWS_DIR)/liberty_check_SS.txt $(VIEWS_DIR)/liberty_check_FF.txt

# views for the release commit, with GDS, netlists and SPEF left in the build
handoff: views
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES); do \
	  head -n 3 $$file | grep -q 'generated by' || { echo "handoff: $$file does not name its generator"; exit 1; }; \
	  cp $$file $(HANDOFF_DIR)/ && echo "handoff: $(HANDOFF_DIR)/$$(basename $$file)"; \
	done
