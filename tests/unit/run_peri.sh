#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${PERI_RTL:-$root/rtl}
models=${PERI_MODELS:-$root/tb/models/asap7_cells.sv}
build=${PERI_BUILD:-$root/build/peri}
jobs=4
status=0

for file in "$rtl/hb_clock_gate.sv" "$models"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# name, top module, sources, plusargs of each run
run_test() {
  name=$1
  top=$2
  sources=$3
  shift 3
  directory=$build/$name
  mkdir -p "$directory"
  if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$directory" -o "$top" $sources \
      > "$directory/build.log" 2>&1; then
    echo "FAIL: $name does not build, see $directory/build.log"
    status=1
    return
  fi
  for arguments in "$@"; do
    log=$directory/run$(echo "$arguments" | tr -c 'A-Za-z0-9=\n' '_').log
    if "$directory/$top" $arguments > "$log" 2>&1 && grep -q ': PASS$' "$log"; then
      echo "pass: $name $arguments"
    else
      echo "FAIL: $name $arguments, see $log"
      tail -n 20 "$log"
      status=1
    fi
  done
}

lane="$rtl/hb_rx_lane.sv $rtl/hb_rx_fifo.sv $rtl/hb_reset_sync.sv $rtl/hb_clock_gate.sv $models"
handshake="$rtl/hb_ring_handshake.sv $rtl/hb_reset_sync.sv"

run_test rx_lane hb_rx_lane_tb \
  "$root/tests/unit/hb_rx_lane_tb.sv $rtl/hb_sync.sv $lane" \
  "+phase=0" "+phase=536" "+phase=1071"

# the synchronizer model adds a random cycle of latency, as metastability can
run_test rx_lane_jitter hb_rx_lane_tb \
  "$root/tests/unit/hb_rx_lane_tb.sv $root/tests/unit/hb_rx_handshake_sync.sv $lane" \
  "+phase=0 +seed=1" "+phase=137 +seed=2" "+phase=536 +seed=3" "+phase=938 +seed=4" "+phase=1071 +seed=5"

run_test ring_node hb_ring_node_tb \
  "$root/tests/unit/hb_ring_node_tb.sv $rtl/hb_ring_node.sv" \
  "+seed=1" "+seed=2" "+seed=3"

run_test ring_handshake hb_ring_handshake_tb \
  "$root/tests/unit/hb_ring_handshake_tb.sv $root/tests/unit/hb_rx_handshake_sync.sv $handshake" \
  "+phase=0 +seed=1" "+phase=0 +seed=2" "+phase=3100 +seed=3" "+phase=3100 +seed=4" "+phase=6500 +seed=5" "+phase=6500 +seed=6"

exit $status
