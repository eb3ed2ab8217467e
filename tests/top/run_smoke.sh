#!/bin/bash
# Build and run the top-level smoke test in Verilator.
# Usage: tests/top/run_smoke.sh [lane source files]
# Without arguments the lane RTL in rtl/lane is used.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/top/smoke
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work"

# The kit's fakeram models OR a write into the stored word. Simulate with a
# run-time copy that replaces the word, as the SRAM does.
for macro in fakeram_256x128 fakeram_256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/$macro.v" > "$work/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v"
done

if [ $# -gt 0 ]; then
  lane_files=("$@")
  plusargs=+unity_lane
else
  lane_files=("$root"/rtl/lane/*.sv)
  plusargs=
fi

echo "building the smoke test"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module smoke_tb --Mdir "$work/obj" \
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" \
  "$root/models/fakeram7_64x256.sv" \
  "$root"/rtl/common/*.sv "$root"/rtl/top/*.sv "${lane_files[@]}" \
  "$root/tests/top/smoke_tb.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "FAIL build"
  exit 1
}

echo "running the smoke test"
"$work/obj/Vsmoke_tb" $plusargs | tee "$work/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$work/run.log"
