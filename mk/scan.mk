SCAN_BUILD ?= build/scan
SCAN_TIME_LIMIT ?= 900
SCAN_SEED ?= 1
NETLIST ?= $(HB_RESULTS)/$(HB_VARIANT)/6_final.v

.PHONY: scan-sim

# shift simulation of a stitched netlist
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SCAN_SOURCES = $(SCAN_BUILD)/cells.v tests/scan/scan_clock_gate.svh $(SCAN_BUILD)/clock_gates.v $(SCAN_BUILD)/stubs.v \
  rtl/macros/fakeregfile_128x64.sv $(NETLIST) tests/scan/hb_scan_tb.sv

scan-sim:
	@iverilog -V 2>&1 | grep -q '^Icarus Verilog version 13\.' || { echo "scan-sim: Icarus Verilog 13 is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "scan-sim: yosys is not installed"; exit 1; }
	@command -v python3 > /dev/null || { echo "scan-sim: python3 is not installed"; exit 1; }
	@test -r "$(NETLIST)" || { echo "scan-sim: cannot read NETLIST=$(NETLIST)"; exit 1; }
	@[ $(words $(SCAN_LIBS)) -eq 15 ] || \
	  { echo "scan-sim: found $(words $(SCAN_LIBS)) of 15 SS Liberty files in $(SCAN_LIB_DIR)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@cd $(SCAN_BUILD) && rm -f cells.ys cells.log cells_liberty.v cells.v clock_gates.v stubs.v chains.log chains.txt \
	  scan_chains.svh build.log scan.vvp run.log

# cell models
	@{ printf 'read_liberty -ignore_miss_func %s\n' $(SCAN_LIBS); \
	  printf 'opt_clean -purge\nwrite_verilog -noattr %s\n' $(SCAN_BUILD)/cells_liberty.v; } > $(SCAN_BUILD)/cells.ys
	@timeout $(SCAN_TIME_LIMIT) yosys -q -l $(SCAN_BUILD)/cells.log -s $(SCAN_BUILD)/cells.ys > /dev/null 2>&1 || \
	  { echo "scan-sim: yosys could not read the kit Liberty files, see $(SCAN_BUILD)/cells.log"; exit 1; }
	@skipped=$$(grep '^Ignoring cell' $(SCAN_BUILD)/cells.log | grep -v '^Ignoring cell ICG[A-Za-z0-9_]* with missing function' | head -n 1); \
	[ -z "$$skipped" ] || { echo "scan-sim: $$skipped"; exit 1; }
# Yosys skips the clock gates, whose Liberty view is a state table, so each
# one it names is built from the hand model instead.
	@sed -n 's/^Ignoring cell \(ICG[A-Za-z0-9_]*\) with missing function.*/`HB_SCAN_CLOCK_GATE(\1)/p' \
	  $(SCAN_BUILD)/cells.log > $(SCAN_BUILD)/clock_gates.v
# Each model is folded to one expression per output, which shortens the run by about a quarter.
	@python3 tests/scan/fold_models.py $(SCAN_BUILD)/cells_liberty.v $(SCAN_BUILD)/cells.v

# chains
	@timeout $(SCAN_TIME_LIMIT) python3 tests/scan/scan_chains.py $(NETLIST) \
	  --models $(SCAN_BUILD)/cells.v rtl/macros/fakeregfile_128x64.sv --table $(SCAN_BUILD)/chains.txt \
	  --header $(SCAN_BUILD)/scan_chains.svh --stubs $(SCAN_BUILD)/stubs.v > $(SCAN_BUILD)/chains.log 2>&1; \
	status=$$?; \
	cat $(SCAN_BUILD)/chains.log; \
	[ $$status -ne 124 ] || { echo "scan-sim: chain tracing ran past $(SCAN_TIME_LIMIT) s"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "scan-sim: chain tracing failed"; exit 1; }

# simulation
	@timeout $(SCAN_TIME_LIMIT) iverilog -g2012 -s hb_scan_tb -I $(SCAN_BUILD) -o $(SCAN_BUILD)/scan.vvp $(SCAN_SOURCES) \
	  > $(SCAN_BUILD)/build.log 2>&1; \
	status=$$?; \
	[ $$status -ne 124 ] || { echo "scan-sim: build ran past $(SCAN_TIME_LIMIT) s"; exit 1; }; \
	[ $$status -eq 0 ] && [ ! -s $(SCAN_BUILD)/build.log ] || { head -n 5 $(SCAN_BUILD)/build.log; \
	  echo "scan-sim: build failed or warned, see $(SCAN_BUILD)/build.log"; exit 1; }
	@timeout $(SCAN_TIME_LIMIT) vvp -n $(SCAN_BUILD)/scan.vvp +seed=$(SCAN_SEED) > $(SCAN_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep '^SCAN ' $(SCAN_BUILD)/run.log; \
	[ $$status -ne 124 ] || { echo "scan-sim: ran past $(SCAN_TIME_LIMIT) s"; exit 1; }; \
	unknown=$$(grep -v -e '^SCAN ' -e ': \$$finish called at ' $(SCAN_BUILD)/run.log | head -n 1); \
	[ -z "$$unknown" ] || { echo "scan-sim: unexpected line: $$unknown"; exit 1; }; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^SCAN PASS chain ' $(SCAN_BUILD)/run.log)" = 8 ] && \
	  [ "$$(grep -c '^SCAN FAIL' $(SCAN_BUILD)/run.log)" = 0 ] && grep -q '^SCAN PASS all ' $(SCAN_BUILD)/run.log || \
	  { echo "scan-sim: failed, see $(SCAN_BUILD)/run.log"; exit 1; }
