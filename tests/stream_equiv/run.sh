#!/usr/bin/env bash
# usage: tests/stream_equiv/run.sh
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/v2/stream_equiv

fail() {
  echo "stream_equiv: FAIL: $*" >&2
  exit 1
}

# COPIES OF THE STREAM
# flip: every next value of next_beat has bit 0 inverted, as the mutant of
# the reset mux's output. reset_one: only the reset value is 1.
mkdir -p "$out/copies/flip" "$out/copies/reset_one"
perl -0pe 's/^module alb_monitor_stream\b/module alb_monitor_stream_copy/m;
  s/next_beat    <= 2\x27d0;/next_beat    <= 2\x27d1;/;
  s/(if \(stream_read\) begin\n)( *)next_beat <= next_beat \+ 2\x27d1;\n( *row_dest  <= read_dest;\n)( *)end\n/$1$2next_beat <= {next_beat[1] ^ next_beat[0], next_beat[0]};\n$3$4end else begin\n$2next_beat <= {next_beat[1], ~next_beat[0]};\n$4end\n/' \
  rtl/alb_monitor_stream.v > "$out/copies/flip/alb_monitor_stream_copy.v"
perl -0pe 's/^module alb_monitor_stream\b/module alb_monitor_stream_copy/m;
  s/next_beat    <= 2\x27d0;/next_beat    <= 2\x27d1;/' \
  rtl/alb_monitor_stream.v > "$out/copies/reset_one/alb_monitor_stream_copy.v"
grep -q "next_beat <= {next_beat\[1\], ~next_beat\[0\]};" "$out/copies/flip/alb_monitor_stream_copy.v" || fail "flip not applied"
grep -q "next_beat    <= 2'd1;" "$out/copies/reset_one/alb_monitor_stream_copy.v" || fail "reset value not applied"

# PROOFS
run_task() {
  local task=$1
  (cd tests/stream_equiv && sby -f -j 2 -d "$root/$out/$task" stream_equiv.sby "$task") > "$out/$task.log" 2>&1 || true
  task_status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo "NO_STATUS")
  echo "stream_equiv: $task: $task_status (log $out/$task.log)"
  grep -E 'summary: |DONE' "$out/$task.log" | sed 's/^SBY [0-9:]* /  /' || true
}

run_task prove
[ "$task_status" = PASS ] || fail "the flipped counter was expected to prove equal"
run_task reset_one
[ "$task_status" = FAIL ] || fail "the counter reset to 1 was expected to fail"
run_task reset_one_outputs
[ "$task_status" = FAIL ] || fail "the counter reset to 1 was expected to differ at the outputs"
echo "stream_equiv: PASS"
