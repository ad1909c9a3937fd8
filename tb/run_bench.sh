#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Builds the testbench in Verilator and runs it
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

build=${BUILD:-build/bench/verilator}
logs=${LOGS:-build/bench}
runs=(full_load idle partial_load core_reset ctrl_reset ingress_review disarm_review
      window_edges window_late registers stream_rules mixed_traffic)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build: the design's package first, then its units, then the bench
rtl=${RTL:-rtl}
mkdir -p "$build"
{
  echo "$rtl/hanley_ref_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/hanley_ref_pkg.sv$'
  cat tb/bench.f
} > "$build.files.f"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module hanley_ref_tb -f "$build.files.f" --Mdir "$build" -o hanley_ref_tb \
  > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }

# Runs, each judged by its last line
status=0
for run in "${runs[@]}"; do
  log=$logs/$run.log
  start=$(date +%s.%N)
  timeout 600 "$build/hanley_ref_tb" "+test=$run" ${CASES:+"+cases=$CASES"} ${BENCH_ARGS:-} +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf '%-16s pass %8.1f s\n' "$run" "$seconds"
  else
    printf '%-16s FAIL %8.1f s  (%s)\n' "$run" "$seconds" "$verdict"
    status=1
  fi
done
exit $status
