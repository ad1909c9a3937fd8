#!/bin/bash
# ============================================================================
# run.sh    IFFT unit bench at every BUTTERFLIES value
# ============================================================================
#
# tests/unit/ifft/run.sh [BUILD_DIR] [VALUES..]

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/ifft}
shift || true
values=${*:-1 2 3 4}
seed=${SEED:-1}

# Cases
mkdir -p "$build"
python3 "$here/ifft_model.py" "$build/cases" --seed "$seed"

sources=(
  "$root/rtl/complex_multiply.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/ifft_block_counter.sv"
  "$root/rtl/ifft_butterfly.sv"
  "$root/rtl/ifft_engine.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$root/tb/models/ICGx4_ASAP7_75t_SL.sv"
  "$here/ifft_engine_tb.sv"
)

# One build per value, each with its own copy of the package
status=0
for value in $values; do
  work=$build/butterflies_$value
  mkdir -p "$work"
  sed -E "s/(parameter int BUTTERFLIES = )[0-9]+;/\1$value;/" \
    "$root/rtl/hanley_ref_pkg.sv" > "$work/hanley_ref_pkg.sv"
  grep -q "BUTTERFLIES = $value;" "$work/hanley_ref_pkg.sv"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb -Mdir "$work/obj" -o tb \
    "$work/hanley_ref_pkg.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { echo "build failed at BUTTERFLIES $value, see $work/build.log"; status=1; continue; }
  # A run passes only with its closing line and no failed case
  if "$work/obj/tb" +cases="$build/cases" > "$work/run.log" 2>&1 \
     && grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$work/run.log"; then
    grep -E "^BUTTERFLIES|passed" "$work/run.log"
  else
    echo "bench failed at BUTTERFLIES $value, see $work/run.log"
    grep -E "ERROR|Error|passed" "$work/run.log" | head -20
    status=1
  fi
done
exit $status
