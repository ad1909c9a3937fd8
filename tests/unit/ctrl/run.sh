#!/usr/bin/env bash
# ============================================================================
# run.sh    Lint and unit test of the control registers
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/ctrl}"
seed="${1:-1}"
cd "$root"
mkdir -p "$build"

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

# Lint of the units
for top in control_regs event_status; do
  verilator --lint-only -Wall tests/unit/ctrl/lint.vlt rtl/hanley_ref_pkg.sv rtl/$top.sv --top-module $top
done

# Testbench
verilator --binary --timing -j 2 --top-module ctrl_tb -Mdir "$build/ctrl_tb" -o ctrl_tb \
  -f tests/unit/ctrl/ctrl_tb.f > "$build/ctrl_tb.build.log"
"$build/ctrl_tb/ctrl_tb" +verilator+seed+"$seed" | tee "$build/ctrl_tb.log"
grep -q "ctrl_tb: PASS" "$build/ctrl_tb.log"
