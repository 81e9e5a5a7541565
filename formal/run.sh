#!/usr/bin/env bash
# Generate, compile and run the protocol models and their failing variants
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_BUILD:-$root/build/formal}
threads=${FORMAL_THREADS:-2}
limit=${FORMAL_TIME_LIMIT:-300}
mkdir -p "$work"
failures=0

fail() {
  printf '%-22s FAIL      %s\n' "$1" "$2"
  failures=$((failures + 1))
}

# check NAME MODEL EXPECT [SED_EXPRESSION...]
# EXPECT is "pass" or the error text that the variant must stop with. Every
# edit must change the model, so that a line renamed in the model shows up
# here as a broken variant and not as a puzzling result.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$work/$name.m
  cp "$root/formal/$model.m" "$source"
  for edit in "$@"; do
    sed -e "$edit" "$source" > "$source.next"
    if cmp -s "$source" "$source.next"; then
      fail "$name" "edit did not apply: $edit"
      return
    fi
    mv "$source.next" "$source"
  done

  # A variant runs on one thread, so that its search order, and the error it
  # stops with, is the same in every run.
  local run_threads=$threads
  if [ "$expect" != pass ]; then
    run_threads=1
  fi
  if ! rumur --threads "$run_threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    fail "$name" "rumur: $(head -n 1 "$work/$name.rumur.log")"
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread 2> "$work/$name.cc.log"; then
    fail "$name" "cc: $(head -n 1 "$work/$name.cc.log")"
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    fail "$name" "stopped after ${limit}s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      printf '%-22s pass      %s in %ss\n' "$name" "$explored" "$seconds"
    else
      fail "$name" "$(grep -m 1 -E 'failed|violated|error' "$work/$name.log")"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$work/$name.log"; then
      printf '%-22s expected  %s after %s in %ss\n' "$name" "$expect" "$explored" "$seconds"
    else
      fail "$name" "expected '$expect', got: $(grep -m 1 -E 'failed|violated|No error found' "$work/$name.log")"
    fi
  fi
}

# Window bus and credits
check window_credit window_credit pass

check window_shallow window_credit \
  'invariant "top never waits for a credit while lanes keep up" failed' \
  's/^  DEPTH : 8;/  DEPTH : 5;/'

check window_extra_credit window_credit \
  'window arrives at a full buffer' \
  's/^  CREDITS : DEPTH;/  CREDITS : DEPTH + 1;/'

check window_early_credit window_credit \
  'invariant "credits conserved" failed' \
  's/^    link\[c\].credit_out := freed = 1;/    link[c].credit_out := Taking(advance, c, 0) \& before.taken[0] < before.held;/'

check window_double_credit window_credit \
  'credit the top does not expect' \
  's/^    link\[c\].credit_out := freed = 1;/    link[c].credit_out := freed = 1 | (Taking(advance, c, 0) \& before.taken[0] < before.held);/' \
  's/^    Tokens(c) = CREDITS;/    true;/'

check window_ignore_far window_credit \
  'credit counter below zero' \
  's/^    return forall c : Core do link\[c\].counter + Bit(link\[c\].credit_in) > 0 end;/    return link[0].counter + Bit(link[0].credit_in) > 0;/'

check window_repeat window_credit \
  'lane sees a window lost, repeated or out of order' \
  's/^          link\[c\].taken\[l\] := before.taken\[l\] + 1;/          link[c].taken[l] := before.taken[l] + Bit(!before.input.valid);/'

check window_double_take window_credit \
  'more than one credit in a cycle' \
  's/^          link\[c\].taken\[l\] := before.taken\[l\] + 1;/          link[c].taken[l] := before.taken[l] + 1 + Bit(before.taken[l] + 1 < before.held);/'

check window_hold_last window_credit \
  'liveness property "every lane takes every window and every credit returns" violated' \
  's/^      if before.taken\[l\] < before.held then/      if before.taken[l] + 1 < before.held then/'

# Membrane bank read-modify-write
check membrane_rmw membrane_rmw pass

check membrane_no_forward membrane_rmw \
  'invariant "every weight is added to its field" failed' \
  's/^  FORWARD_DISTANCE : 1;/  FORWARD_DISTANCE : 0;/'

check membrane_forward_two membrane_rmw \
  'invariant "every weight is added to its field" failed' \
  's/^  FORWARD_DISTANCE : 1;/  FORWARD_DISTANCE : 2;/'

check membrane_unmasked membrane_rmw \
  'invariant "every weight is added to its field" failed' \
  's/^  MASKED_WRITE : true;/  MASKED_WRITE : false;/'

check membrane_forward_word membrane_rmw \
  'invariant "every weight is added to its field" failed' \
  's/^       & written\[HISTORY\].word = update.word$/       \& written[HISTORY].word = update.word;/' \
  '/^       & written\[HISTORY\].half = update.half;$/d'

check membrane_count membrane_rmw \
  'invariant "every update is applied once" failed' \
  's/^  FORWARD_DISTANCE : 1;/  FORWARD_DISTANCE : 0;/' \
  's/^    SumAgrees(w, h)$/    true/'

check membrane_drained membrane_rmw \
  'invariant "a drained bank holds the sum of all updates" failed' \
  's/^  FORWARD_DISTANCE : 1;/  FORWARD_DISTANCE : 0;/' \
  's/^    SumAgrees(w, h)$/    true/' \
  's/^    CountAgrees(w, h)$/    true/'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed, logs in $work"
  exit 1
fi
echo "model: all checks as expected, logs in $work"
