#!/bin/bash
# Equivalence of a layout netlist with the RTL
#   tools/equiv.sh FOLDER TOP NETLIST STAGES "REMOVED_PORTS" "CONSTANTS" LIBS... -- RTL...
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job runs in the
# real folder with its inputs one folder below.
set -euo pipefail

folder=$1 top=$2 netlist=$3 stages=$4 removed=$5 constants=$6
shift 6
libraries=()
while [ "$1" != "--" ]; do libraries+=("$(realpath "$1")"); shift; done
shift
sources=("$@")

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# reference, without the scan outputs
remove_flags=()
for port in $removed; do remove_flags+=(--remove-port "$port"); done
lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done
for define in ${EQUIV_DEFINES:-}; do lib_flags+=(-D "$define"); done
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" --findings "$folder/in/findings.txt" \
    -o "$folder/in/ref.v" "${sources[@]}"

# netlist copy with the same ports removed: each becomes an inner wire
cp "$netlist" "$folder/in/net.v"
for port in $removed; do
    sed -i -E -e "/^module /,/\);/{s/^( *)$port,\$/\1/;s/,( *)$port\);/);/;s/^( *)$port\);/\1);/}" \
        -e "s/^( *)output( +\[[0-9]+:[0-9]+\])? +$port;/\1wire\2 $port;/" "$folder/in/net.v"
done
cp -r "$(realpath "$stages")" "$folder/in/stages"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
