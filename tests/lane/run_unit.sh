#!/bin/sh
# Lane unit test: model vectors against four lanes in the simulator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${FARROW_TAPS:-4}
work=${LANE_WORK:-$root/build/lane/unit_t$taps}
wrappers=${LANE_WRAPPERS:-$root/rtl/common}
mkdir -p "$work"

# check the clock wrappers and the cell models they use are there
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=""
for module in clock_gate clock_divider clock_mux; do
  if [ -f "$wrappers/$module.sv" ]; then
    sources="$sources $wrappers/$module.sv"
  elif [ "$module" != clock_mux ]; then
    echo "FAIL missing $wrappers/$module.sv"
    exit 1
  fi
done
for library in SEQ INVBUF AO SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${library}_RVT_TT_*.v 2>/dev/null | head -1)
  if [ -z "$model" ]; then
    echo "FAIL missing the $library cell models in $cells"
    exit 1
  fi
  sources="$sources $model"
done

echo "building lane_quad with FARROW_TAPS=$taps"
# shellcheck disable=SC2086
verilator --cc --exe --build -j 4 -Wno-fatal -O2 \
  --top-module lane_quad -GFARROW_TAPS="$taps" \
  --Mdir "$work/obj_dir" -o lane_unit \
  $sources \
  "$root"/rtl/lane/*.sv "$root/tests/lane/lane_quad.sv" "$root/tests/lane/lane_unit.cpp" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL build"; exit 1; }

echo "writing vectors"
python3 "$root/tests/lane/make_vectors.py" --taps "$taps" "$@" "$work/unit.vec"

echo "running"
"$work/obj_dir/lane_unit" "$work/unit.vec"
