#!/bin/bash
# Four-state reset check: the bench's register and core-reset runs in the
# simulator, whose values start unknown. The bench's port checks fail a run
# in which a control output is unknown once reset has acted.
#   tools/fourstate.sh OUT [RTL_ROOT]
# RTL_ROOT defaults to the project; a copy with a fault serves to see the
# check fail. A copy with its own tb/, such as the patched copy of a fix,
# is run with that bench, since the bench must know the copy's registers.
set -euo pipefail
out=$1
root=${2:-.}
bench=tb
[ -d "$root/tb" ] && bench=$root/tb
mkdir -p "$out"
{
    echo "$root/rtl/common/snf_pkg.sv"
    ls "$root"/rtl/common/*.sv | grep -v '/snf_pkg.sv$'
    ls "$root"/rtl/core/*.sv "$root"/rtl/top/*.sv
    ls "$bench"/macros/*.v
    echo "$bench/snf_tb_pkg.sv"
    ls "$bench"/*.sv | grep -v -e '/snf_tb_pkg.sv$' -e '/tb_elmshorn_snf.sv$'
    echo "$bench/tb_elmshorn_snf.sv"
} > "$out/files.f"
echo "fourstate: RTL from $root/rtl, bench from $bench"

status=0
for test in registers core_reset; do
    log=$out/$test.log
    if poppy sim -f "$out/files.f" --top tb --seed 1 +test=$test +period_ns=1.176 > "$log" 2>&1 \
        && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "fourstate $test: pass"
    else
        echo "fourstate $test: FAIL (see $log)"
        grep -m 5 -E "FAIL|unknown|Error" "$log" || tail -n 5 "$log"
        status=1
    fi
done
exit $status
