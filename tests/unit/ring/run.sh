#!/bin/bash
# ============================================================================
# run.sh    Ring and playout unit bench
# ============================================================================
#
# tests/unit/ring/run.sh [BUILD_DIR]

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/ring}
seed=${SEED:-1}

# Cases
mkdir -p "$build/cases"
python3 "$here/ring_cases.py" cases "$build/cases" --seed "$seed"
rm -f "$build/cases/bench.log"

# Build and run
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb -Mdir "$build/obj" -o tb \
  -f "$here/ring_play_tb.f" > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 1; }
status=0
"$build/obj/tb" +cases="$build/cases" > "$build/run.log" 2>&1 || status=1
grep -E "Error|error|bench finished" "$build/run.log" | head -20 || true
grep -q "bench finished, no errors" "$build/run.log" || status=1

# Samples against the model
python3 "$here/ring_cases.py" check "$build/cases" --seed "$seed" --log "$build/cases/bench.log" || status=1
exit $status
