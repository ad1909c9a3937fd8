#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh    Each project check refuses a bad input
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BUILD:-build}
bad=$build/checks/bad
power=${POWER_DIR:-$build/checks/power}
rm -rf "$bad"
mkdir -p "$bad"

refused=0
accepted=0

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "$name: ACCEPTED the bad input"
    accepted=$((accepted + 1))
  elif grep -qE "$pattern" "$bad/$name.log"; then
    echo "$name: refused, $(grep -m1 -E "$pattern" "$bad/$name.log")"
    refused=$((refused + 1))
  else
    echo "$name: failed without the expected message '$pattern' (see $bad/$name.log)"
    accepted=$((accepted + 1))
  fi
}

# missing NAME REASON: a bad input that could not be made counts as a miss
missing() {
  echo "$1: no bad input, $2"
  accepted=$((accepted + 1))
}

# ----------------------------------------------------------------------------
# SLVT share: every LVT cell of the layout turned SLVT
# ----------------------------------------------------------------------------

def=$(ls $build/{final,route,cts,detail_place}/hanley_ref.def 2>/dev/null | head -1)
if [ -n "$def" ]; then
  sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( +- [^ ]+ [A-Za-z0-9]+_ASAP7_75t)_L /\1_SL /' "$def" > "$bad/slvt.def"
  expect vt 'FAIL: SLVT is' make -s check-vt VT_DEF="$bad/slvt.def" CHECKS="$bad/vt"
else
  missing vt "no layout"
fi

# ----------------------------------------------------------------------------
# Scan shift: the first flop of chain 3 left out of the chain
# ----------------------------------------------------------------------------

netlist=$build/detail_place/hanley_ref.v
first=$(awk 'BEGIN { RS = ";" } /\.SI\(scan_in\[3\]\)/ { if (match($0, /\.QN\([^)]*\)/)) print substr($0, RSTART + 4, RLENGTH - 5); exit }' "$netlist")
if [ -n "$first" ] && grep -qF ".SI($first)" "$netlist"; then
  sed "s/\.SI($first)/.SI(scan_in[3])/" "$netlist" > "$bad/bypass.v"
  expect scan 'FAIL: chain 3 shifts through' make -s check-scan SCAN_NETLIST="$bad/bypass.v" SCAN_DIR="$bad/scan"
else
  missing scan "no flop after scan_in[3] found in $netlist"
fi

# ----------------------------------------------------------------------------
# Reset: axil_bresp keeps its value through reset
# ----------------------------------------------------------------------------

mkdir -p "$bad/rtl"
sed 's/^\( *\)axil_bresp <= RESPONSE_OKAY;/\1axil_bresp <= axil_bresp;/' rtl/control_regs.sv > "$bad/rtl/control_regs.sv"
if ! cmp -s rtl/control_regs.sv "$bad/rtl/control_regs.sv"; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  expect reset 'unknown axil_bresp' make -s check-reset-x RESET_RTL="${sources/rtl\/control_regs.sv/$bad/rtl/control_regs.sv}" \
    RESET_DIR="$bad/reset_x"
else
  missing reset "the reset of axil_bresp was not found in rtl/control_regs.sv"
fi

# ----------------------------------------------------------------------------
# Reset: ref_valid keeps its value through reset, which an RTL assertion sees
# ----------------------------------------------------------------------------

sed 's/^\( *\)ref_valid <= 1.b0;/\1ref_valid <= ref_valid;/' rtl/playout.sv > "$bad/rtl/playout.sv"
if ! cmp -s rtl/playout.sv "$bad/rtl/playout.sv"; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  expect reset_core 'unknown ref_valid' make -s check-reset-x RESET_RTL="${sources/rtl\/playout.sv/$bad/rtl/playout.sv}" \
    RESET_DIR="$bad/reset_core"
  if grep -qE '^rtl: [1-9][0-9]* assertion failures' "$bad/reset_core.log"; then
    echo "reset_core: $(grep -E '^rtl: [0-9]+ assertion failures' "$bad/reset_core.log")"
  else
    echo "reset_core: no RTL assertion failed on the unknown ref_valid"
    accepted=$((accepted + 1))
  fi
else
  missing reset_core "the reset of ref_valid was not found in rtl/playout.sv"
fi

# ----------------------------------------------------------------------------
# Ring entry: slots skip DRAIN and enter XFORM before the fill's last writes
# ----------------------------------------------------------------------------

# The ring's own fill-role assertion fires on the same writes, so the run
# goes on past the first failure to reach the entry check.
mkdir -p "$bad/ring_rtl"
cp rtl/*.sv "$bad/ring_rtl/"
perl -0 -i -pe 's/(SLOT_FILL: begin\n\s+if \(fill_end && \(fill_end_slot == 2.\(k\)\)\) begin\n\s+state_next\[k\] = )SLOT_DRAIN;/${1}SLOT_QUEUED;/' \
  "$bad/ring_rtl/symbol_ring.sv"
if ! cmp -s rtl/symbol_ring.sv "$bad/ring_rtl/symbol_ring.sv"; then
  expect ring_entry 'entry_after_write: ring check: slot [0-2] takes a fill write' bash -c \
    'RTL=$0/ring_rtl BUILD=$0/ring_bench/verilator LOGS=$0/ring_bench BENCH_ARGS=+verilator+error+limit+100 \
       tb/run_bench.sh core_reset; status=$?; cat $0/ring_bench/core_reset.log; exit $status' "$bad"
else
  missing ring_entry "the move from FILL to DRAIN was not found in rtl/symbol_ring.sv"
fi

# ----------------------------------------------------------------------------
# Clock: the placed design, before any tree
# ----------------------------------------------------------------------------

expect clock 'FAIL: core_clk has no clock tree' make -s check-clock CLOCK_DB=$build/detail_place/hanley_ref.odb CLOCK_DIR="$bad/clock"

# ----------------------------------------------------------------------------
# Power: the full-load run given as the idle one
# ----------------------------------------------------------------------------

if [ -f "$power/full_load/power.txt" ] && [ -f "$power/partial_load/power.txt" ]; then
  expect power 'FAIL: idle standard-cell power is 100.0%' python3 flow/power_shares.py \
    --netlist "$(sed -n 's/^Power of .* netlist \([^,]*\),.*/\1/p' "$power/report.txt")" --database unknown \
    "$power/full_load" "$power/full_load" "$power/partial_load"
else
  missing power "no power results in $power"
fi

# ----------------------------------------------------------------------------
# Overflow: the route log with four gcell edges over after repair
# ----------------------------------------------------------------------------

if [ -f "$build/route/route.log" ]; then
  sed -E 's/^(Overflow after repair: )[0-9]+ /\14 /' "$build/route/route.log" > "$bad/route.log"
  expect overflow 'FAIL: overflow after repair' make -s check-overflow ROUTE_LOG="$bad/route.log"
else
  missing overflow "no route log"
fi

# check-util only reads the floorplan check's report, and no bad input of
# its own is made for the utilization limit there.
echo "util: no bad input, the utilization limit is the floorplan check's"

echo "bad inputs: $refused refused, $accepted accepted or not made"
echo "$refused passed, $accepted failed"
[ "$accepted" -eq 0 ]
