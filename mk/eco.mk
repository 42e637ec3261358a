ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

# Release 1.2's sources stay as they are. The ECO's patches are applied to a
# copy, and its design.json names the copy's files from the project's root.
eco1-src:
	@command -v patch > /dev/null || { echo "eco1-src: patch is not installed"; exit 1; }
	@mkdir -p $(ECO1_DIR)
	@work=$$(mktemp -d $(ECO1_DIR)/src.new.XXXXXX) && \
	cp -r design.json rtl tb tests constraints $$work/ && \
	for file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $$work < $$file || { echo "eco1-src: $$file does not apply"; rm -rf $$work; exit 1; }; \
	done && \
	mkdir -p $(ECO1_SRC) && \
	rsync -rc --delete $$work/ $(ECO1_SRC)/ && \
	rm -rf $$work
	@python3 -c 'import json, sys; \
	  prefix = "$(ECO1_SRC)/"; \
	  local = lambda path: prefix + path if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb") else path; \
	  design = json.load(open(prefix + "design.json")); \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["inc"] = [local(path) for path in design["inc"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [local(path) for path in design["bench"]["inc"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO1_DIR)/design.json.new.$$$$ && \
	{ cmp -s $(ECO1_DIR)/design.json.new.$$$$ $(ECO1_DIR)/design.json && rm $(ECO1_DIR)/design.json.new.$$$$ || \
	  mv $(ECO1_DIR)/design.json.new.$$$$ $(ECO1_DIR)/design.json; }

# the ECO's netlist, from the patched RTL by the project's synthesis
ECO1_FLOW = $(abspath $(ECO1_DIR)/flow)
ECO1_NETLIST = $(ECO1_FLOW)/results/asap7/hatchettite_bert/synth/1_2_yosys.v

.PHONY: eco1-synth

eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth HB_RTL_DIR=$(abspath $(ECO1_SRC)/rtl) HB_BUILD=$(ECO1_FLOW)

# the ECO on release 1.2's final database, in a flow variant of its own
ECO1_RESULTS = $(HB_RESULTS)/eco1
ECO1_START = $(HB_RESULTS)/$(HB_VARIANT)
ECO1_STOP ?= final
# Tracks kept empty on M5 and up beside the untouched clock wires above the
# clk_core leaves that come within 3 ps of the clock-pin slew limit at TT on
# release 1.2's extracted wires, and beside ring_clk's, while the ECO routes.
# In eco1-t20 and eco1-t24 new signal wires beside them raised the slot_state[0]
# leaf from 59.978 to 60.013 ps.
ECO1_RESERVE_TRACKS ?= 3
ECO1_RESERVE_SLEW_PS ?= 57
ECO1_RESERVE_CLOCKS ?= ring_clk

.PHONY: eco1-plan eco1

# registers whose next state changes with no new register in its fan-in
ECO1_CHANGED = u_rx_lane*.accept_q u_rx_lane*.u_sync_ready.stage1_q

# The plan is written again only where its content changes, and the stage's
# settings go to a stamp likewise, so that the ECO's database is made again
# only when the plan, the settings, the scripts or release 1.2's database change.
eco1-plan: eco1-synth
	python3 eco/scripts/eco1_plan.py --old $(ECO1_START)/1_2_yosys.v --new $(ECO1_NETLIST) --changed '$(ECO1_CHANGED)' \
	  --plan $(ECO1_DIR)/plan.tcl.new.$$$$ --report $(ECO1_DIR)/plan.txt.new.$$$$ && \
	mv $(ECO1_DIR)/plan.txt.new.$$$$ $(ECO1_DIR)/plan.txt && \
	{ cmp -s $(ECO1_DIR)/plan.tcl.new.$$$$ $(ECO1_DIR)/plan.tcl && rm $(ECO1_DIR)/plan.tcl.new.$$$$ || \
	  mv $(ECO1_DIR)/plan.tcl.new.$$$$ $(ECO1_DIR)/plan.tcl; }

ECO1_SETTINGS = ECO1_LEAF_SLEW_PS=55 ECO1_LEAF_SINKS=2 ECO1_BRANCH_LOADS=6 ECO1_FAR_UM=15 ECO1_HOLD_MARGIN_PS=13 \
  ECO1_SETUP_MARGIN_PS=60 ECO1_RESERVE_TRACKS=$(ECO1_RESERVE_TRACKS) ECO1_RESERVE_SLEW_PS=$(ECO1_RESERVE_SLEW_PS) \
  ECO1_RESERVE_CLOCKS=$(ECO1_RESERVE_CLOCKS) ECO1_SPACING_TRACKS=2 ECO1_SPACING_MIN_UM=0.5 ECO1_STOP=$(ECO1_STOP)
ECO1_STAMP = $(ECO1_DIR)/settings.txt
ECO1_SCRIPTS = $(wildcard eco/scripts/eco1_apply.tcl eco/scripts/eco1_final.tcl eco/scripts/eco1_leaves.tcl \
  eco/scripts/eco1_adjacent.py eco/scripts/eco1_reserve.py)

# (HB_RESULTS is set in flow.mk, read after this file, so the test is made in
# the recipe rather than by a rule on the database's path)
eco1: finish eco1-plan $(ECO1_STAMP)
	@if [ -r $(ECO1_RESULTS)/6_final.odb ] && [ -z "$$(find $(ECO1_START)/6_final.odb $(ECO1_DIR)/plan.tcl \
	  $(ECO1_SCRIPTS) $(ECO1_STAMP) -newer $(ECO1_RESULTS)/6_final.odb)" ]; then \
	  echo "eco1: $(ECO1_RESULTS)/6_final.odb is up to date"; \
	else \
	  $(MAKE) --no-print-directory eco1-build; \
	fi

# rewritten on every run, but its date moves only when the settings change
$(ECO1_STAMP): FORCE
	@mkdir -p $(ECO1_DIR)
	@printf '%s\n' $(ECO1_SETTINGS) > $@.new.$$$$ && \
	{ cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

.PHONY: FORCE
FORCE:

.PHONY: eco1-build
eco1-build:
	@test -r $(ECO1_START)/6_final.odb || { echo "eco1: release 1.2's final database is not built"; exit 1; }
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/6_eco1_start.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_eco1_start.sdc
	ECO1_START_ODB=$(ECO1_START)/6_final.odb ECO1_START_SDC=$(ECO1_START)/6_final.sdc \
	  ECO1_START_SPEF=$(ECO1_START)/6_final.spef ECO1_LEAVES=$(abspath $(ECO1_DIR))/leaves.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) eco/scripts/eco1_leaves.tcl > $(ECO1_DIR)/leaves.log 2>&1
	$(call hb_orfs,eco1) run RUN_SCRIPT=$(abspath eco/scripts/eco1_apply.tcl) RUN_LOG_NAME_STEM=6_eco1 \
	  ECO1_PLAN=$(abspath $(ECO1_DIR))/plan.tcl ECO1_LEAVES=$(abspath $(ECO1_DIR))/leaves.txt \
	  $(ECO1_SETTINGS) 'ECO1_REROUTE_PINS=u_engine0.u_ana_pipe.a1_data[40]$$$$_DFF_P_/SI u_rx_lane1.u_fifo.entry_q[7][36]$$$$_DFFE_PP_/SE'
	$(call hb_orfs,eco1) do-6_report do-gds PRE_FINAL_REPORT_TCL=$(abspath eco/scripts/eco1_final.tcl)

# release 1.3's views and own checks, beside release 1.2's
ECO1_FINAL = $(ECO1_RESULTS)/6_final.odb
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO1_DIR)/design.json"))["files"])' 2> /dev/null)
# the ECO's copy of the constraints, which names release 1.2's reference registers
ECO1_SDC = $(abspath $(ECO1_SRC)/constraints/hatchettite_bert.sdc)
ECO1_CHECK_SETTINGS = ODB=$(ECO1_FINAL) REPORT_ODB=$(ECO1_FINAL) NETLIST=$(ECO1_RESULTS)/6_final.v \
  VIEWS_BUILD=$(ECO1_VIEWS) VIEWS_ODB=$(ECO1_FINAL) LANE_REPORT_DIR=$(ECO1_VIEWS) \
  CHECKS_BUILD=$(ECO1_DIR)/checks REPORTS_BUILD=$(ECO1_DIR)/reports SCAN_BUILD=$(ECO1_DIR)/scan \
  XCHECK_BUILD=$(ECO1_DIR)/xcheck XCHECK_DESIGN='$(ECO1_FILES)' HB_SDC=$(ECO1_SDC)
ECO1_SIGNOFF_CONFIG = signoff/hatchettite_bert_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/eco1

.PHONY: eco1-views eco1-own-checks eco1-interface-check eco1-signoff-run eco1-signoff eco1-handoff

eco1-views: eco1
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(ECO1_VIEWS) VIEWS_ODB=$(ECO1_FINAL) HB_SDC=$(ECO1_SDC)

# An own check that fails must stand in signoff/pending as eco1-NAME.
eco1-own-checks: eco1-views
	@mkdir -p $(ECO1_DIR)/signoff
	@: > $(ECO1_DIR)/signoff/own-checks.txt; status=0; \
	for check in $(OWN_CHECKS) eco1-interface-check; do \
	  if $(MAKE) --no-print-directory -k $$check $(ECO1_CHECK_SETTINGS) > $(ECO1_DIR)/signoff/$$check.log 2>&1; then \
	    result="passed"; \
	  elif grep -q "^eco1-$$check " signoff/pending; then \
	    result="failed, listed in signoff/pending"; \
	  else \
	    result="failed, not listed"; status=1; \
	  fi; \
	  echo "eco1-$$check $$result" | tee -a $(ECO1_DIR)/signoff/own-checks.txt; \
	done; \
	exit $$status

# lane figures and alarm and ring pin slews against release 1.2's, both
# measured here on the two final databases
ECO1_BASE_REPORTS = $(ECO1_DIR)/base_reports
eco1-interface-check:
	@test -r $(ECO1_FINAL) || { echo "eco1-interface-check: $(ECO1_FINAL) is not built"; exit 1; }
	@test -r $(ECO1_START)/6_final.odb || { echo "eco1-interface-check: release 1.2's final database is not built"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory lane-report interface-func REPORT_ODB=$(ECO1_START)/6_final.odb \
	  REPORTS_BUILD=$(ECO1_BASE_REPORTS) LANE_REPORT_DIR=$(ECO1_BASE_REPORTS) > $(ECO1_DIR)/base_reports.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory lane-report interface-func REPORT_ODB=$(ECO1_FINAL) \
	  REPORTS_BUILD=$(ECO1_DIR)/reports LANE_REPORT_DIR=$(ECO1_DIR)/reports > $(ECO1_DIR)/reports.log 2>&1 || status=1; \
	[ $$status -eq 0 ] || { echo "eco1-interface-check: a lane or interface report failed, see $(ECO1_DIR)/base_reports.log and reports.log"; exit 1; }; \
	python3 eco/scripts/eco1_interface_compare.py \
	  --base-lanes $(ECO1_BASE_REPORTS)/hatchettite_bert_lanes_%s.txt --new-lanes $(ECO1_DIR)/reports/hatchettite_bert_lanes_%s.txt \
	  --base-interface $(ECO1_BASE_REPORTS)/interface_%s_func.txt --new-interface $(ECO1_DIR)/reports/interface_%s_func.txt

eco1-signoff-run: eco1
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT)

eco1-signoff: eco1
	@status=0; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-signoff-run || status=1; \
	exit $$status

# release 1.3's views go to a folder of their own, release 1.2's stay
eco1-handoff: eco1-views
	$(MAKE) --no-print-directory handoff VIEWS_BUILD=$(ECO1_VIEWS) VIEWS_ODB=$(ECO1_FINAL) HANDOFF_DIR=$(HB_ROOT)/handoff/release-1.3 HB_SDC=$(ECO1_SDC)
