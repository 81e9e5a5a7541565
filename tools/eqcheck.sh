#!/bin/bash
# Prove a stage's netlist equal to the RTL with eqcheck. Scan is held off
# (scan_en = 0), and the scan outputs, which the RTL ties low, are taken
# off both designs.
#   tools/eqcheck.sh BLOCK STAGE RESULTS THREADS RTL...
set -euo pipefail

block=$1
stage=$2
results=$3
threads=$4
shift 4
root=$(pwd)
rtl=()
for file in "$@"; do
    rtl+=("$root/$file")
done

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$results/$block/equiv/work")
rm -rf "$work"
mkdir -p "$work/in"

# slow corner, where the memories have no function and stay black boxes
mapfile -t libs < <(tclsh <<'TCL'
source flow/lib/platform.tcl
puts [join [flow::corner_libs SS] \n]
TCL
)
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

gatesyn ref --top "$block" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"
python3 tools/strip_ports.py scan_out < "$results/$block/$stage/$stage.v" > "$work/in/net.v"
cp -r "$results/$block/synth/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$block'"
    echo "verilog_design2_top: '$block'"
    printf "liberty_files: ['%s'" "${libs[0]}"
    printf ", '%s'" "${libs[@]:1}"
    echo "]"
    # Synthesis drops register bits that nothing reads (the reserved flag
    # of each synapse entry), which a one-to-one pairing counts as
    # unmatched. Mode settled proves the outputs alike from the fifth tick
    # on, without pairing the registers.
    echo "mode: settled"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
