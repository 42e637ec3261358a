BENCH_BUILD ?= build/bench
BENCH_PROGRAM := $(BENCH_BUILD)/obj/bench
BENCH_JOBS ?= 4
BENCH_RTL ?= rtl

# design.json is the one list of files and runs, for this target and for sign-off alike
BENCH_READ = python3 -c 'import json, sys; design = json.load(open("design.json")); bench = design["bench"]; '

$(BENCH_BUILD)/design.mk: design.json
	@mkdir -p $(BENCH_BUILD)
	@$(BENCH_READ)'rtl = lambda path: "$(BENCH_RTL)" + path[3:] if path.startswith("rtl/") else path; \
	  models = ["rtl/macros/fakeregfile_128x64.sv", "tb/models/asap7_cells.sv"]; \
	  print("BENCH_SOURCES :=", *dict.fromkeys(map(rtl, design["files"] + models + bench["files"]))); \
	  print("BENCH_INCLUDES :=", *("-I" + path for path in design["inc"] + bench["inc"])); \
	  print("BENCH_TOP :=", bench["top"]); \
	  print("BENCH_PERIOD :=", design["clocks"][0]["period_ns"])' > $@.new && mv $@.new $@

-include $(BENCH_BUILD)/design.mk

.PHONY: bench bench-one

$(BENCH_PROGRAM): $(BENCH_BUILD)/design.mk $(BENCH_SOURCES) $(wildcard tb/*.svh)
	@test -n "$(BENCH_SOURCES)" -a -n "$(BENCH_TOP)" || { echo "bench: cannot read the bench from design.json"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module $(BENCH_TOP) $(BENCH_INCLUDES) \
	  --Mdir $(BENCH_BUILD)/obj -o bench $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(BENCH_BUILD)/build.log; echo "bench: build failed, see $(BENCH_BUILD)/build.log"; exit 1; }

# one run per plusargs entry, judged as sign-off judges it
bench-runs = \
	failed=0; count=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  count=$$((count + 1)); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    verdict=pass; \
	  else \
	    verdict="FAIL: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || echo "$$last")"; failed=1; \
	  fi; \
	  printf '%-26s %6.2f s  %s\n' "$$name" $$seconds "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	[ $$count -gt 0 ] || { echo "bench: no run selected"; exit 1; }; \
	exit $$failed

bench: $(BENCH_PROGRAM)
	@$(BENCH_READ)'print("\n".join(bench["plusargs"]))' | { $(bench-runs); }

bench-one: $(BENCH_PROGRAM)
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name"; exit 1; }
	@$(BENCH_READ)'print("\n".join(args for args in bench["plusargs"] if args.split()[0] == "+test=$(TEST)"))' | \
	  { $(bench-runs); }
