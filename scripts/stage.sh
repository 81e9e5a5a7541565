#!/bin/bash
# Run one flow stage unless the content of its inputs, and the command
# itself, are the same as at its last good run.
#   scripts/stage.sh DIR INPUT... -- COMMAND...
set -euo pipefail

dir=$1
shift
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

mkdir -p "$dir"
stamp=$(
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
        printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
)
stamp=$(printf '%s' "$stamp" | sha256sum | cut -d' ' -f1)

name=${dir#*/}
if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$stamp" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$dir/stamp"
echo "$name: running, log in $dir/log.txt"
start=$(date +%s)
if ! "$@" > "$dir/log.txt" 2>&1; then
    grep -E 'FLOW-FAIL|ERROR|Error' "$dir/log.txt" | head -20 || tail -20 "$dir/log.txt"
    echo "$name: failed after $(( $(date +%s) - start )) s"
    exit 1
fi
echo "$stamp" > "$dir/stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
