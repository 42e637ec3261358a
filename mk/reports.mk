REPORTS_BUILD ?= build/reports
REPORTS_TIME_LIMIT ?= 1800
REPORTS_THREADS ?= 4
REPORT_STAGES = 6_final 5_2_route 5_1_grt 4_1_cts
REPORT_ODB ?= $(firstword $(wildcard $(foreach stage,$(REPORT_STAGES),$(HB_RESULTS)/$(HB_VARIANT)/$(stage).odb)))

.PHONY: lane-report clock-report inner-setup-report port-hold-report port-hold-func port-hold-shift hold-near-report \
  hold-near-func hold-near-shift

# Runs a report script on $(REPORT_ODB) in one session per corner, both corners
# even when the first fails. Every line of a log must be an OpenROAD note or
# match the script's own pattern, and the last one must say that it passed.
reports-openroad = \
	test -n "$(REPORT_ODB)" || \
	  { echo "$(1) report: no clock-tree or routed database in $(HB_RESULTS)/$(HB_VARIANT), give REPORT_ODB"; exit 1; }; \
	test -r "$(REPORT_ODB)" || { echo "$(1) report: cannot read REPORT_ODB=$(REPORT_ODB)"; exit 1; }; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "$(1) report: FLOW_HOME has no asap7 platform"; exit 1; }; \
	command -v openroad > /dev/null || { echo "$(1) report: openroad is not installed"; exit 1; }; \
	mkdir -p $(REPORTS_BUILD); \
	status=0; \
	for corner in ss ff; do \
	  log=$(REPORTS_BUILD)/$(1)_$$corner.log; \
	  HB_REPORT_CORNER=$$corner HB_REPORT_DB=$(call report-path,$(REPORT_ODB)) HB_REPORT_DIR=$(REPORTS_BUILD) \
	    timeout $(REPORTS_TIME_LIMIT) openroad -exit -no_init -no_splash -threads $(REPORTS_THREADS) $(2) \
	    > $$log 2>&1; \
	  result=$$?; \
	  grep -v '^\[INFO ' $$log; \
	  if [ $$result -eq 124 ]; then echo "$(1) report: ran past $(REPORTS_TIME_LIMIT) s at $$corner"; status=1; continue; fi; \
	  unknown=$$(grep -v -E -e '^\[INFO ' -e '$(3)' $$log | head -n 1); \
	  if [ -n "$$unknown" ]; then echo "$(1) report: unexpected line: $$unknown"; status=1; continue; fi; \
	  [ $$result -eq 0 ] && tail -n 1 $$log | grep -qx '$(1) report passed' || \
	    { echo "$(1) report: failed at $$corner, see $$log"; status=1; }; \
	done; \
	exit $$status

# a database in the checkout is named by its path there, so that a report
# reads the same from any checkout
report-path = $(patsubst $(CURDIR)/%,%,$(1))
report-header = ^(corner|database|parasitics) +[^ ]
report-value = +-?[0-9]+(\.[0-9])? +(ps +)?

# per-lane tables go to the hand-off views, one file a corner
LANE_REPORT_DIR ?= $(VIEWS_BUILD)
lane-report: export HB_LANE_REPORT_DIR = $(abspath $(LANE_REPORT_DIR))
lane-report:
	@$(call reports-openroad,lane,flow/scripts/lane_report.tcl,$(report-header)|^(rx|tx)[01] [a-z ]+$(report-value)(>= -?[0-9]+|<= [0-9]+|= [0-9]+|info)(  missed)?$$|^(rx|tx)[01]_[a-z]+(\[[0-9]+\])? +([^ ]+ +)?(-?[0-9]+\.[0-9]|-)( +(-?[0-9]+\.[0-9]|-)){3}  missed$$|^lane report (passed|failed))

clock-report:
	@$(call reports-openroad,clock,flow/scripts/clock_report.tcl,$(report-header)|^(clk_core|rx_fclk[01]|ring_clk) [a-z ]+$(report-value)(<= [0-9]+|info)(  missed)?$$|^clock report (passed|failed))

# Worst clk_core path inside the block, mode func: at SS at least release
# 1.1's +46.3 ps (flow/scripts/inner_setup.tcl).
inner-setup-report: export HB_INNER_SETUP_LIMIT_PS ?= 46.3
inner-setup-report:
	@$(call reports-openroad,inner-setup,flow/scripts/inner_setup.tcl,$(report-header)|^clk_core inner setup $(report-value)(>= [0-9.]+|info)(  missed)?$$|^clk_core inner path from [^ ]+ to [^ ]+$$|^inner-setup report (passed|failed))

# Scan port hold on the global routes, one mode a session. The bound lies above
# the spread of the estimate against extraction found on a port path in run
# release-6 (scan_in[6], 3.0 ps on the global routes and -2.6 ps on the
# extracted wires at FF).
port-hold-report: port-hold-func port-hold-shift
port-hold-func port-hold-shift: REPORT_ODB = $(HB_RESULTS)/$(HB_VARIANT)/5_1_grt.odb
port-hold-func port-hold-shift: export HB_PORT_HOLD_MARGIN_PS ?= 8
port-hold-func port-hold-shift: port-hold-%:
	@export HB_REPORT_MODE=$*; \
	$(call reports-openroad,port-hold-$*,flow/scripts/port_hold.tcl,$(report-header)|^$* +scan_(in|out)\[[0-9]\] +-?[0-9]+\.[0-9] ps  >= [0-9.]+(  missed)?$$|^port-hold-$* report (passed|failed))

# every endpoint within 3 ps of hold, listed for the run record
hold-near-report: hold-near-func hold-near-shift
hold-near-func hold-near-shift: export HB_HOLD_NEAR_PS ?= 3
hold-near-func hold-near-shift: hold-near-%:
	@export HB_REPORT_MODE=$*; \
	$(call reports-openroad,hold-near-$*,flow/scripts/hold_near.tcl,$(report-header)|^$* +[0-9]+ endpoints under [0-9.]+ ps$$|^$* +-?[0-9]+\.[0-9]+ ps  [^ ]+ from [^ ]+$$|^hold-near-$* report passed)

# Route guides of the SRAM clock nets after the global-route stage's first
# route, before its repairs (flow/scripts/sram_clk_guides.tcl), on a copy of a
# clock-tree database in a work folder of its own. A diagnostic report: it
# sets no bound on the lengths.
SRAM_GUIDES_BUILD ?= build/sram-clk-guides
SRAM_GUIDES_ODB ?= $(HB_RESULTS)/$(HB_VARIANT)/4_cts.odb
.PHONY: sram-clk-guides
sram-clk-guides: flow-inputs
	@test -r $(SRAM_GUIDES_ODB) || { echo "sram-clk-guides: cannot read SRAM_GUIDES_ODB=$(SRAM_GUIDES_ODB)"; exit 1; }
	@test -r $(basename $(SRAM_GUIDES_ODB)).sdc || { echo "sram-clk-guides: no $(basename $(SRAM_GUIDES_ODB)).sdc"; exit 1; }
	@rm -rf $(SRAM_GUIDES_BUILD) && mkdir -p $(SRAM_GUIDES_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)
	@cp $(SRAM_GUIDES_ODB) $(SRAM_GUIDES_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)/4_cts.odb
	@cp $(basename $(SRAM_GUIDES_ODB)).sdc $(SRAM_GUIDES_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)/4_cts.sdc
	@status=0; $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HB_INPUTS)/flow/config.mk \
	  WORK_HOME=$(abspath $(SRAM_GUIDES_BUILD)) FLOW_VARIANT=$(HB_VARIANT) HB_MACRO_ARRANGEMENT=$(HB_MACRO_ARRANGEMENT) \
	  DONT_USE_CELLS='$(HB_DONT_USE)' PRE_GLOBAL_ROUTE_TCL=$(HB_INPUTS)/flow/scripts/sram_clk_guides.tcl \
	  do-5_1_grt > $(SRAM_GUIDES_BUILD)/sram-clk-guides.log 2>&1 || status=$$?; \
	log=$(SRAM_GUIDES_BUILD)/logs/asap7/hatchettite_bert/$(HB_VARIANT)/5_1_grt.log; \
	grep -h -E '^(sram_clk_|sram-clk-guides)' $$log; \
	[ $$status -eq 0 ] && grep -q '^sram-clk-guides report passed' $$log || \
	  { echo "sram-clk-guides: failed, see $(SRAM_GUIDES_BUILD)/sram-clk-guides.log and $$log"; exit 1; }

# The global-route stage's own check of the SRAM clock routes
# (sram_clk_routes.tcl), run by the stage on a copy of a clock-tree database
# and ended after the first route. It fails where the stage would.
SRAM_CHECK_BUILD ?= build/sram-clk-route-check
.PHONY: sram-clk-route-check
sram-clk-route-check: flow-inputs
	@test -r $(SRAM_GUIDES_ODB) || { echo "sram-clk-route-check: cannot read SRAM_GUIDES_ODB=$(SRAM_GUIDES_ODB)"; exit 1; }
	@test -r $(basename $(SRAM_GUIDES_ODB)).sdc || { echo "sram-clk-route-check: no $(basename $(SRAM_GUIDES_ODB)).sdc"; exit 1; }
	@rm -rf $(SRAM_CHECK_BUILD) && mkdir -p $(SRAM_CHECK_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)
	@cp $(SRAM_GUIDES_ODB) $(SRAM_CHECK_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)/4_cts.odb
	@cp $(basename $(SRAM_GUIDES_ODB)).sdc $(SRAM_CHECK_BUILD)/results/asap7/hatchettite_bert/$(HB_VARIANT)/4_cts.sdc
	@status=0; HB_STOP_AFTER_FIRST_ROUTE=1 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HB_INPUTS)/flow/config.mk \
	  WORK_HOME=$(abspath $(SRAM_CHECK_BUILD)) FLOW_VARIANT=$(HB_VARIANT) HB_MACRO_ARRANGEMENT=$(HB_MACRO_ARRANGEMENT) \
	  DONT_USE_CELLS='$(HB_DONT_USE)' do-5_1_grt > $(SRAM_CHECK_BUILD)/sram-clk-route-check.log 2>&1 || status=$$?; \
	log=$(SRAM_CHECK_BUILD)/logs/asap7/hatchettite_bert/$(HB_VARIANT)/5_1_grt.log; \
	grep -h -E 'FLW-098[67]|^sram-clk-route-check' $$log; \
	[ $$status -eq 0 ] && grep -q '^sram-clk-route-check passed' $$log || \
	  { echo "sram-clk-route-check: failed, see $$log"; exit 1; }

# Hold buffers by endpoint class and by stage, and the hold check at the
# endpoints they serve, at FF in mode func on $(REPORT_ODB) (hold_census.tcl).
# The stage is read from the clock-tree database's names: "cts" where a
# buffer is there already, "later" where the global-route stage or a later
# one inserted it. A diagnostic report for the run records, with no bound.
HOLD_CENSUS_CTS ?= $(HB_RESULTS)/$(HB_VARIANT)/4_cts.odb
.PHONY: hold-census
hold-census:
	@test -n "$(REPORT_ODB)" && test -r "$(REPORT_ODB)" || { echo "hold-census: cannot read REPORT_ODB=$(REPORT_ODB)"; exit 1; }
	@test -r "$(HOLD_CENSUS_CTS)" || { echo "hold-census: cannot read HOLD_CENSUS_CTS=$(HOLD_CENSUS_CTS)"; exit 1; }
	@mkdir -p $(REPORTS_BUILD)
	@HB_CENSUS_DUMP=$(abspath $(REPORTS_BUILD))/hold_names_cts.txt HB_REPORT_DB=$(HOLD_CENSUS_CTS) \
	  timeout $(REPORTS_TIME_LIMIT) openroad -exit -no_init -no_splash flow/scripts/hold_census.tcl \
	  > $(REPORTS_BUILD)/hold_census_names.log 2>&1 && tail -n 1 $(REPORTS_BUILD)/hold_census_names.log | grep -qx 'hold-census report passed' || \
	  { echo "hold-census: cannot read the names of $(HOLD_CENSUS_CTS), see $(REPORTS_BUILD)/hold_census_names.log"; exit 1; }
	@log=$(REPORTS_BUILD)/hold_census_ff.log; \
	HB_CENSUS_NAMES="cts $(abspath $(REPORTS_BUILD))/hold_names_cts.txt" HB_REPORT_MODE=func HB_REPORT_CORNER=ff \
	  HB_REPORT_DB=$(REPORT_ODB) HB_REPORT_DIR=$(REPORTS_BUILD) \
	  timeout $(REPORTS_TIME_LIMIT) openroad -exit -no_init -no_splash -threads $(REPORTS_THREADS) flow/scripts/hold_census.tcl \
	  > $$log 2>&1; status=$$?; \
	grep -v '^\[INFO ' $$log; \
	[ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'hold-census report passed' || { echo "hold-census: failed, see $$log"; exit 1; }
