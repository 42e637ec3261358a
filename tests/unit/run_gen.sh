#!/bin/sh
# Builds and runs the unit tests of the PRBS networks, the generator pipeline and the ring access unit.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${GEN_RTL:-$root/rtl}
models=${GEN_MODELS:-$root/tb/models/asap7_cells.sv}
build=${GEN_BUILD:-$root/build/gen}
jobs=4
status=0

for file in "$rtl/hb_gen_pipe.sv" "$rtl/hb_ring_access.sv" "$rtl/macros/fakeregfile_128x64.sv" "$models"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

mkdir -p "$build"

gen_sources="$rtl/hb_reset_sync.sv $rtl/hb_table_init.sv $rtl/hb_req_port.sv $rtl/hb_gen_pipe.sv \
  $rtl/hb_prbs_net.sv $rtl/hb_prbs_window.sv $rtl/hb_clock_gate.sv $rtl/hb_tables.sv $rtl/hb_sram.sv \
  $rtl/macros/fakeregfile_128x64.sv $models"

# lint, every warning fails except unused bits of wide ports
lint() {
  name=$1
  top=$2
  shift 2
  if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module "$top" "$@" \
      > "$build/lint_$name.log" 2>&1; then
    echo "pass: lint $name"
  else
    echo "FAIL: lint $name, see $build/lint_$name.log"
    grep -E '^%' "$build/lint_$name.log" | head -n 20
    status=1
  fi
}

lint gen_pipe hb_gen_pipe $gen_sources
lint ring_access hb_ring_access "$rtl/hb_ring_access.sv"
lint tables hb_tables "$rtl/hb_tables.sv" "$rtl/hb_sram.sv" "$rtl/macros/fakeregfile_128x64.sv"
if [ -f "$rtl/hb_ana_pipe.sv" ]; then
  engine_sources=$(ls "$rtl"/hb_*.sv | grep -v hatchettite_bert)
  if verilator --lint-only --top-module hb_engine $engine_sources "$rtl/macros/fakeregfile_128x64.sv" "$models" \
      > "$build/lint_engine.log" 2>&1; then
    echo "pass: lint engine"
  else
    echo "FAIL: lint engine, see $build/lint_engine.log"
    grep -E '^%' "$build/lint_engine.log" | head -n 20
    status=1
  fi
else
  echo "FAIL: lint engine, $rtl/hb_ana_pipe.sv is missing"
  status=1
fi

# four-state elaboration, for the Icarus runs of the netlist and the top level
if iverilog -g2012 -o "$build/icarus_gen.vvp" -s hb_gen_pipe -s hb_ring_access -s hb_tables $gen_sources \
    "$rtl/hb_ring_access.sv" > "$build/icarus_gen.log" 2>&1; then
  echo "pass: icarus elaboration"
else
  echo "FAIL: icarus elaboration, see $build/icarus_gen.log"
  grep -v 'sorry: constant selects' "$build/icarus_gen.log" | head -n 20
  status=1
fi

# name, top module, build options, sources
run_test() {
  name=$1
  top=$2
  options=$3
  sources=$4
  directory=$build/$name
  mkdir -p "$directory"
  if ! verilator --binary --timing -j $jobs $options --top-module "$top" -Mdir "$directory" -o "$top" \
      $sources > "$directory/build.log" 2>&1; then
    echo "FAIL: $name does not build, see $directory/build.log"
    status=1
    return
  fi
  log=$directory/run.log
  if "$directory/$top" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    echo "pass: $name ($(grep -v '^-' "$log" | grep -v '^PASS$' | tail -n 2 | tr '\n' ' '))"
  else
    echo "FAIL: $name, see $log"
    tail -n 20 "$log"
    status=1
  fi
}

run_test prbs hb_prbs_tb "" \
  "$root/tests/unit/hb_prbs_tb.sv $rtl/hb_prbs_net.sv $rtl/hb_prbs_window.sv"

for count in 4 5 6; do
  run_test gen_pipe_$count hb_gen_pipe_tb "-GPOLY_COUNT=$count" \
    "$root/tests/unit/hb_gen_pipe_tb.sv $gen_sources"
done

run_test ring_access hb_ring_access_tb "" \
  "$root/tests/unit/hb_ring_access_tb.sv $rtl/hb_ring_access.sv"

exit $status
