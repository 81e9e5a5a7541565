#!/bin/bash
# The workload run in the simulator with the power-window monitor bound
# into the bench; writes the run's FIGURE lines to OUT/figures.txt.
#   tools/power_windows.sh OUT [MONITOR]
set -euo pipefail
out=$1
monitor=${2:-tests/monitors/snf_power_windows.sv}
mkdir -p "$out"
{
    echo rtl/common/snf_pkg.sv
    ls rtl/common/*.sv | grep -v '/snf_pkg.sv$'
    ls rtl/core/*.sv rtl/top/*.sv tb/macros/*.v
    echo tb/snf_tb_pkg.sv
    ls tb/*.sv | grep -v -e '/snf_tb_pkg.sv$' -e '/tb_elmshorn_snf.sv$'
    echo tb/tb_elmshorn_snf.sv
    echo "$monitor"
} > "$out/files.f"

log=$out/workload.log
if ! poppy sim -f "$out/files.f" --top tb --seed 1 +test=workload +period_ns=1.176 > "$log" 2>&1 \
    || [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "power windows: the workload run failed (see $log)"
    tail -n 5 "$log"
    exit 1
fi
grep '^FIGURE ' "$log" > "$out/figures.txt"
