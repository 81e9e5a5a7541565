#!/bin/bash
# Prove a stage's netlist equal to the RTL with eqcheck. Scan is held off
# (scan_en = 0), and the scan outputs, which the RTL ties low, are taken
# off both designs.
#   [EQUIV_CLOCKS="clk pclk"] [EQUIV_SYNTH=fix_synth] [EQUIV_REGISTERS=FILE] tools/eqcheck.sh BLOCK STAGE RESULTS THREADS RTL...
# EQUIV_SYNTH names the synthesis folder whose stages guide the proof.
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

# eqcheck refuses paths through links and inputs in its own folder. The
# placed netlist is proved in equiv, any later stage's in equiv_STAGE.
folder=equiv
if [ "$stage" != place ]; then
    folder=equiv_$stage
fi
work=$(realpath -m "$results/$block/$folder/work")
rm -rf "$work"
mkdir -p "$work/in"

# slow corner, where the memories and hardened blocks have no function
# and stay black boxes. The block's settings name its hardened blocks.
mapfile -t libs < <(FLOW_RESULTS=$results FLOW_BLOCK=$block tclsh <<'TCL'
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
puts [join [flow::corner_libs SS] \n]
TCL
)
lib_args=()
for index in "${!libs[@]}"; do
    libs[$index]=$(realpath "${libs[$index]}")
    lib_args+=(--lib "${libs[$index]}")
done

gatesyn ref --top "$block" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"
python3 tools/strip_ports.py scan_out < "$results/$block/$stage/$stage.v" > "$work/in/net.v"

# A fix's spare flop keeps its spare's name, which the search cannot pair
# with the RTL register it stands for. EQUIV_REGISTERS lists such flops.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
    python3 tools/rename_registers.py "$EQUIV_REGISTERS" "$results/$block/${EQUIV_SYNTH:-synth}/synth.v" \
        < "$work/in/net.v" > "$work/in/net_renamed.v"
    mv "$work/in/net_renamed.v" "$work/in/net.v"
fi
cp -r "$results/$block/${EQUIV_SYNTH:-synth}/stages" "$work/in/stages"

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
    # EQUIV_CLOCKS names the clock ports where there are several. The
    # control rule then stays off, and crossings are left to sign-off.
    read -ra clocks <<< "${EQUIV_CLOCKS:-clk}"
    printf "clock: ['%s'" "${clocks[0]}"
    for clock in "${clocks[@]:1}"; do
        printf ", '%s'" "$clock"
    done
    echo "]"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
