#!/usr/bin/env bash
# ============================================================================
# event_timing.sh    Event cycles of a patched copy at each BUTTERFLIES
# ============================================================================
set -euo pipefail

out=${1:?usage: event_timing.sh OUT SOURCES}
sources=${2:?usage: event_timing.sh OUT SOURCES}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"

# run BUTTERFLIES RUN...: the copy's bench with the log bound in
run() {
  local butterflies=$1
  shift
  local copy=$out/b$butterflies
  cp -r "$sources" "$copy"
  rm -rf "$copy/tests/cases/__pycache__"
  echo "$here/event_timing.sv" >> "$copy/tb/bench.f"
  sed -i "s/parameter int BUTTERFLIES = [0-9]*;/parameter int BUTTERFLIES = $butterflies;/" "$copy/rtl/hanley_ref_pkg.sv"
  grep -q "parameter int BUTTERFLIES = $butterflies;" "$copy/rtl/hanley_ref_pkg.sv"
  mkdir -p "$copy/logs"
  (cd "$copy" && python3 tests/cases/generate.py "$@" --butterflies "$butterflies" --out cases > generate.log)
  (cd "$copy" && CASES=cases RTL=rtl BUILD=verilator LOGS=logs bash tb/run_bench.sh "$@")
}

# The value 1 is run on partial_load, since the generator leaves full_load's
# SYMBOLS polls open at that transform time
pids=()
run 2 full_load partial_load stream_rules ingress_review > "$out/b2.log" 2>&1 & pids+=($!)
run 1 partial_load > "$out/b1.log" 2>&1 & pids+=($!)
run 3 full_load > "$out/b3.log" 2>&1 & pids+=($!)
run 4 full_load > "$out/b4.log" 2>&1 & pids+=($!)
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "$out"/b?.log
[ $status -eq 0 ] || { echo "event timing: a run failed"; exit 1; }

python3 "$here/event_timing.py" \
  "BUTTERFLIES 2=$out/b2/logs/full_load.log" "BUTTERFLIES 2=$out/b2/logs/partial_load.log" \
  "BUTTERFLIES 2=$out/b2/logs/stream_rules.log" "BUTTERFLIES 2=$out/b2/logs/ingress_review.log" \
  "BUTTERFLIES 1=$out/b1/logs/partial_load.log" "BUTTERFLIES 3=$out/b3/logs/full_load.log" \
  "BUTTERFLIES 4=$out/b4/logs/full_load.log" | tee "$out/figures.txt"
