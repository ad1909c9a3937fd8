#!/usr/bin/env bash
# ============================================================================
# run_proof.sh    One SymbiYosys task, judged by its end status
# ============================================================================
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: run_proof.sh DIR JOB TASK PASS|FAIL SECONDS" >&2
  exit 2
fi
dir=$1 job=$2 task=$3 expect=$4 limit=$5
name=${job}_${task}

cd "$dir" || exit 1
rm -rf "$name" "$name.log"

start=$(date +%s)
timeout "$limit" sby -f "$job.sby" "$task" > "$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# The status file is the verdict. A time-out, a crash or an undecided proof
# leaves none, or one other than the expected word.
status=$(cut -d' ' -f1 "$name/status" 2>/dev/null || true)
[ -n "$status" ] || status=NONE
[ "$code" -eq 124 ] && status=TIMEOUT

step=$(grep -m1 -oE 'failed assertion .* step [0-9]+' "$name.log" | grep -oE '[0-9]+$' || true)

if [ "$expect" = PASS ] && [ "$status" = PASS ] && [ "$code" -eq 0 ]; then
  echo "$name: proved, ${seconds} s"
elif [ "$expect" = FAIL ] && [ "$status" = FAIL ] && [ -n "$step" ] && [ -f "$name/engine_0/trace.vcd" ]; then
  echo "$name: failed as it must, counterexample at step $step, ${seconds} s"
else
  echo "$name: expected $expect, ended $status (sby exit $code), ${seconds} s, see $dir/$name.log"
  exit 1
fi
