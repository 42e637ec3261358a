#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ana"
pipe="${ANA_PIPE:-$root/rtl/hb_ana_pipe.sv}"

mkdir -p "$build"

verilator --binary --timing -O2 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hb_ana_pipe_tb -Mdir "$build/obj" -o hb_ana_pipe_tb \
  "$root/tb/models/asap7_cells.sv" \
  "$root/rtl/hb_clock_gate.sv" \
  "$root/rtl/hb_prbs_net.sv" \
  "$root/rtl/hb_prbs_window.sv" \
  "$root/rtl/hb_sync_fsm.sv" \
  "$root/rtl/hb_counter_update.sv" \
  "$pipe" \
  "$root/tests/unit/hb_ana_pipe_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

"$build/obj/hb_ana_pipe_tb" | tee "$build/sim.log"
grep -q '^PASS hb_ana_pipe_tb' "$build/sim.log"
