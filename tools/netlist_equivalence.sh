#!/usr/bin/env bash
# Equivalence of two top netlists, register by register
set -euo pipefail

usage="usage: netlist_equivalence.sh GOLDEN CANDIDATE FOLDER BOX_NETLIST 'SCAN OUTPUTS' 'CLOCKS' 'HELD INPUTS' [differ]"
[ $# -ge 7 ] || { echo "$usage" >&2; exit 2; }
golden=$1 candidate=$2 folder=$3 box_netlist=$4 scan_outputs=$5 clocks=$6 held=$7 expect=${8:-equal}
tools_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-8}
top=tumaco_lin
box=tumaco_lane

# Collect the slow corner in all three thresholds, and the memories
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x256; do
    libraries+=("$lib_dir/$macro.lib")
done

# Lay out the real folder, with every input one folder below it
rm -rf "$folder"
mkdir -p "$folder/golden" "$folder/candidate"
folder=$(readlink -f "$folder")

echo "netlist equivalence: both netlists without $scan_outputs, $box compared at its pins"
python3 "$tools_dir/drop_ports.py" "$golden" "$folder/golden/$top.v" "$top" $scan_outputs
python3 "$tools_dir/drop_ports.py" "$candidate" "$folder/candidate/$top.v" "$top" $scan_outputs
{
    echo "(* blackbox *)"
    awk -v box="$box" '$1 == "module" && $2 ~ "^" box "[ (]?" { keep = 1 }
        keep && /^ *(wire|assign|[A-Za-z0-9_]+ +[\\A-Za-z_])/ && !/^ *(input|output|inout) / && !/^module/ { exit }
        keep { print }' "$box_netlist"
    echo "endmodule"
} > "$folder/golden/boxes.v"
grep -q "^module $box" "$folder/golden/boxes.v" || { echo "netlist equivalence: FAIL, no module $box in $box_netlist"; exit 1; }

quote_list() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; printf '%s' "$out"; }
held_map=""
for port in $held; do held_map+="${held_map:+, }$port: 0"; done
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['golden/$top.v', 'golden/boxes.v']
  - ['candidate/$top.v', 'golden/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote_list "${libraries[@]}")]
registers: paired
clock: [$(quote_list $clocks)]
constants: {$held_map}
control_rule: off
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
JOB

echo "netlist equivalence: checking $candidate against $golden"
cd "$folder"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
grep -E "Verdict" check.log | tail -1
: > differences.txt
if [ $status -ne 0 ]; then python3 "$tools_dir/equivalence_differences.py" report.json > differences.txt || true; fi
if [ "$expect" = differ ]; then
    # Only a found difference counts here: no answer fails like a proof does
    if [ $status -ne 1 ] || [ ! -s differences.txt ]; then
        echo "netlist equivalence: FAIL, expected a difference, the checker ended with status $status"
        exit 1
    fi
    echo "netlist equivalence: $(wc -l < differences.txt) registers differ, as expected"
    exit 0
fi
if [ $status -ne 0 ]; then
    echo "netlist equivalence: FAIL, the checker ended with status $status (only 0 is a proof)"
    cat differences.txt
    exit 1
fi
echo "netlist equivalence: PASS"
