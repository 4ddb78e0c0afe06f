#!/usr/bin/env bash
# usage: tests/bank_enable_equiv/run.sh
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/v2/bank_enable_equiv

fail() {
  echo "bank_enable_equiv: FAIL: $*" >&2
  exit 1
}

# COPIES OF THE BANK
# sweep_term: 'init_active || sweep_read' stuck at 1 in bank_enable.
# write_term: any_write stuck at 1 there. stream_now: stream_now stuck at 1.
# no_stream_enable: the stream read left out of the enable, which must fail,
# at the outputs too.
enable_line="  wire        bank_enable = init_active || sweep_read || any_write || op_read || stream_now;"
stream_line="  wire stream_now    = running && odd_slot && stream_read;"
grep -qF "$enable_line" rtl/alb_monitor_bank.v || fail "bank_enable line not found"
grep -qF "$stream_line" rtl/alb_monitor_bank.v || fail "stream_now line not found"

copy() {
  local name=$1 from=$2 to=$3
  mkdir -p "$out/copies/$name"
  FROM="$from" TO="$to" perl -pe 's/^module alb_monitor_bank\b/module alb_monitor_bank_copy/; s/\Q$ENV{FROM}\E/$ENV{TO}/' \
    rtl/alb_monitor_bank.v > "$out/copies/$name/alb_monitor_bank_copy.v"
  grep -qF "$to" "$out/copies/$name/alb_monitor_bank_copy.v" || fail "$name not applied"
}
copy sweep_term "$enable_line" "  wire        bank_enable = 1'b1 || any_write || op_read || stream_now;"
copy write_term "$enable_line" "  wire        bank_enable = init_active || sweep_read || 1'b1 || op_read || stream_now;"
copy stream_now "$stream_line" "  wire stream_now    = 1'b1;"
copy no_stream_enable "$enable_line" "  wire        bank_enable = init_active || sweep_read || any_write || op_read;"

# PROOFS
run_task() {
  local task=$1
  local start=$SECONDS
  (cd tests/bank_enable_equiv && sby -f -j 2 -d "$root/$out/$task" bank_enable_equiv.sby "$task") > "$out/$task.log" 2>&1 || true
  task_status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo "NO_STATUS")
  echo "bank_enable_equiv: $task: $task_status ($((SECONDS - start)) s, log $out/$task.log)"
  grep -E 'summary: (successful|counterexample|  failed)|DONE' "$out/$task.log" | sed 's/^SBY [0-9:]* /  /' || true
}

for task in sweep_term write_term stream_now; do
  run_task $task
  [ "$task_status" = PASS ] || fail "$task was expected to prove equal"
done
run_task no_stream_enable
[ "$task_status" = FAIL ] || fail "no_stream_enable was expected to fail"
run_task no_stream_enable_outputs
[ "$task_status" = FAIL ] || fail "no_stream_enable was expected to differ at the outputs"
echo "bank_enable_equiv: PASS"
