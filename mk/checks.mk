CHECKS_BUILD ?= build/checks
CHECKS_TIME_LIMIT ?= 600
CHECKS_THREADS ?= 4
ODB ?= $(HB_RESULTS)/$(HB_VARIANT)/3_place.odb

.PHONY: xcheck vt-check util-check hold-buffer-check

# four-state run from X after reset
XCHECK_BUILD ?= $(CHECKS_BUILD)/xcheck
XCHECK_DESIGN = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2> /dev/null)
XCHECK_SOURCES = $(XCHECK_DESIGN) rtl/macros/fakeregfile_128x64.sv tb/models/asap7_cells.sv tests/xcheck/hb_xcheck_tb.sv

xcheck:
	@iverilog -V 2>&1 | grep -q '^Icarus Verilog version 13\.' || { echo "xcheck: Icarus Verilog 13 is not installed"; exit 1; }
	@test -n "$(XCHECK_DESIGN)" || { echo "xcheck: cannot read the file list from design.json"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@timeout $(CHECKS_TIME_LIMIT) iverilog -g2012 -s hb_xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp $(XCHECK_SOURCES) \
	  > $(XCHECK_BUILD)/build.log 2>&1; \
	status=$$?; \
	[ $$status -ne 124 ] || { echo "xcheck: build ran past $(CHECKS_TIME_LIMIT) s"; exit 1; }; \
	[ $$status -eq 0 ] || { grep -v 'sorry: constant selects' $(XCHECK_BUILD)/build.log | head -n 5; \
	  echo "xcheck: build failed, see $(XCHECK_BUILD)/build.log"; exit 1; }
	@timeout $(CHECKS_TIME_LIMIT) vvp -n $(XCHECK_BUILD)/xcheck.vvp > $(XCHECK_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -e '^XCHECK ' -e '^activity: ' $(XCHECK_BUILD)/run.log; \
	[ $$status -ne 124 ] || { echo "xcheck: ran past $(CHECKS_TIME_LIMIT) s"; exit 1; }; \
	unknown=$$(grep -v -e '^XCHECK ' -e '^activity: ' -e ': \$$finish called at ' $(XCHECK_BUILD)/run.log | head -n 1); \
	[ -z "$$unknown" ] || { echo "xcheck: unexpected line: $$unknown"; exit 1; }; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^XCHECK ' $(XCHECK_BUILD)/run.log)" = 1 ] && \
	  grep -q '^XCHECK PASS' $(XCHECK_BUILD)/run.log || \
	  { echo "xcheck: failed, see $(XCHECK_BUILD)/run.log"; exit 1; }

# Runs a check script on $(ODB). Every line of the log must be an OpenROAD note or
# match the script's own pattern, and the last one must say that the check passed.
checks-openroad = \
	test -r "$(ODB)" || { echo "$(1): cannot read ODB=$(ODB)"; exit 1; }; \
	command -v openroad > /dev/null || { echo "$(1): openroad is not installed"; exit 1; }; \
	mkdir -p $(CHECKS_BUILD); \
	timeout $(CHECKS_TIME_LIMIT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) -db $(ODB) \
	  $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO ' $(CHECKS_BUILD)/$(1).log; \
	[ $$status -ne 124 ] || { echo "$(1): ran past $(CHECKS_TIME_LIMIT) s"; exit 1; }; \
	unknown=$$(grep -v -E -e '^\[INFO ' -e '$(3)' $(CHECKS_BUILD)/$(1).log | head -n 1); \
	[ -z "$$unknown" ] || { echo "$(1): unexpected line: $$unknown"; exit 1; }; \
	[ $$status -eq 0 ] && tail -n 1 $(CHECKS_BUILD)/$(1).log | grep -q 'check passed' || \
	  { echo "$(1): failed, see $(CHECKS_BUILD)/$(1).log"; exit 1; }

vt-check:
	@$(call checks-openroad,vt-check,flow/scripts/check_vt.tcl,^(SLVT|LVT|RVT|total) +[0-9]+ cells|^vt check (passed|failed))

# outline frozen at RTL freeze
util-check: export HB_FROZEN_CORE_UM ?= 136.836 205.200
util-check: export HB_FROZEN_DIE_UM ?= 138.996 207.360
util-check:
	@$(call checks-openroad,util-check,flow/scripts/check_utilization.tcl,^(core|standard-cell|macro) area +[0-9.]+ um2|^(core|die) outline +[0-9.]+ x [0-9.]+ um|^utilization +[0-9.]+ %|^utilization check (passed|failed))

# Buffers that hold repairs inserted, at most half of release 1.1's 4,541.
hold-buffer-check: export HB_HOLD_BUFFER_LIMIT ?= 2270
hold-buffer-lines = ^[A-Za-z0-9_]+ +[0-9]+ hold buffers$$|^total +[0-9]+ hold buffers among [0-9]+ standard cells, [0-9.]+%$$|^hold buffer check (passed|failed)
hold-buffer-check:
	@$(call checks-openroad,hold-buffer-check,flow/scripts/check_hold_buffers.tcl,$(hold-buffer-lines))

# M1 to M3 gaps by edge length (design rule manual, Table 3.12.1) over the whole
# GDS of the database's stage. Every line must be the script's own, and the last
# one must say that the check passed.
PYTHON_EXE ?= python3
GAP_GDS ?= $(patsubst %.odb,%.gds,$(ODB))
gap-lines = ^M[123]\.S\.[1-5] gap [0-9]+ nm: [0-9]+ misses, least ([0-9.]+ nm|-)$$|^  M[123]\.S\.[1-5] [0-9.]+ nm at |^gap check (passed|failed)$$

.PHONY: gap-check gap-cases
gap-check:
	@test -r "$(GAP_GDS)" || { echo "gap-check: cannot read GAP_GDS=$(GAP_GDS)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	@timeout $(CHECKS_TIME_LIMIT) $(PYTHON_EXE) flow/scripts/check_gaps.py $(GAP_GDS) hatchettite_bert \
	  --threads $(CHECKS_THREADS) > $(CHECKS_BUILD)/gap-check.log 2>&1; \
	status=$$?; \
	grep -v '^  ' $(CHECKS_BUILD)/gap-check.log; \
	[ $$status -ne 124 ] || { echo "gap-check: ran past $(CHECKS_TIME_LIMIT) s"; exit 1; }; \
	unknown=$$(grep -v -E -e '$(gap-lines)' $(CHECKS_BUILD)/gap-check.log | head -n 1); \
	[ -z "$$unknown" ] || { echo "gap-check: unexpected line: $$unknown"; exit 1; }; \
	[ $$status -eq 0 ] && tail -n 1 $(CHECKS_BUILD)/gap-check.log | grep -q '^gap check passed$$' || \
	  { echo "gap-check: failed, see $(CHECKS_BUILD)/gap-check.log"; exit 1; }

# the gap check on small layouts with one gap under each rule, a good one and a broken file
gap-cases:
	@mkdir -p $(CHECKS_BUILD)/gap-cases
	@timeout $(CHECKS_TIME_LIMIT) $(PYTHON_EXE) tests/gaps/run_gap_cases.py flow/scripts/check_gaps.py \
	  $(CHECKS_BUILD)/gap-cases > $(CHECKS_BUILD)/gap-cases.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_BUILD)/gap-cases.log; \
	[ $$status -eq 0 ] && tail -n 1 $(CHECKS_BUILD)/gap-cases.log | grep -q '^gap cases passed$$' || \
	  { echo "gap-cases: failed"; exit 1; }
