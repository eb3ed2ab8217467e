#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

usage="usage: equivalence.sh TOP NETLIST FOLDER SOURCE_LIST STAGES 'BLACK BOXES' 'SCAN OUTPUTS' 'CLOCKS' 'HELD INPUTS'"
[ $# -eq 9 ] || { echo "$usage" >&2; exit 2; }
top=$1 netlist=$2 folder=$3 sources=$4 stages=$5 boxes=$6 scan_outputs=$7 clocks=$8 held=$9
tools_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-8}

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
mkdir -p "$folder/reference" "$folder/netlist"
folder=$(readlink -f "$folder")

echo "equivalence: reference from the RTL"
reference_options=(--top "$top")
for library in "${libraries[@]}"; do reference_options+=(--lib "$library"); done
for box in $boxes; do reference_options+=(--blackbox "$box"); done
for port in $scan_outputs; do reference_options+=(--remove-port "$port"); done
gatesyn ref "${reference_options[@]}" --findings "$folder/reference/findings.txt" \
    -o "$folder/reference/reference.v" -f "$sources" > "$folder/reference.log" 2>&1 \
    || { tail -20 "$folder/reference.log"; exit 1; }
if [ -s "$folder/reference/findings.txt" ]; then
    echo "equivalence: findings of the reference"
    grep -vE "^(wire|module|memory|file|box)\b" "$folder/reference/findings.txt" | cut -f1 -d" " | sort | uniq -c || true
fi

echo "equivalence: netlist without $scan_outputs"
python3 "$tools_dir/drop_ports.py" "$netlist" "$folder/netlist/$top.v" "$top" $scan_outputs
cp -r "$stages" "$folder/stages"

quote_list() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; printf '%s' "$out"; }
held_map=""
for port in $held; do held_map+="${held_map:+, }$port: 0"; done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(quote_list "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $clocks)|" \
    -e "s|@CONSTANTS@|$held_map|" \
    -e "s|@THREADS@|$threads|" \
    "$tools_dir/equivalence.job.in" > "$folder/job.yaml"

echo "equivalence: checking $netlist"
cd "$folder"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
grep -E "Verdict|difference" check.log | tail -5
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL, the checker ended with status $status (only 0 is a proof)"
    exit 1
fi
echo "equivalence: PASS"
