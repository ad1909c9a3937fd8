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

# A build folder without placed or routed stages of its own, such as the
# ECO's, names the inputs that stand in for them (CHAIN_NETLIST, PLACED_DB,
# ROUTE_LOG, HOLD_TREE_DEF). SOURCES names the folder of a patched copy of
# the sources.
src=${SOURCES:+$SOURCES/}
rtl=${src}rtl
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${src}design.json")

# Checks run in a make of this build folder. Results named in OLD_FILES,
# such as the ECO's database, are taken as they are, because that make
# would otherwise try to remake them from stages the folder does not have.
check=(make -s BUILD="$build")
for file in ${OLD_FILES:-}; do
  check+=(-o "$file")
done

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
  expect vt 'FAIL: SLVT is' "${check[@]}" check-vt VT_DEF="$bad/slvt.def" CHECKS="$bad/vt"
else
  missing vt "no layout"
fi

# ----------------------------------------------------------------------------
# Scan shift: the first flop of chain 3 left out of the chain
# ----------------------------------------------------------------------------

# Repair may put buffers or an inverter pair between the port and the first
# flop, and hold repair a delay cell between the first and second flops, so
# the nets at both SI pins are found by following single-input cells. The
# second flop's SI is then tied to the first one's.
netlist=${CHAIN_NETLIST:-$build/detail_place/hanley_ref.v}
read -r head second < <(python3 - "$netlist" <<'PY'
import re, sys
cells = [s for s in open(sys.argv[1]).read().split(';')]
pin = lambda text, name: (re.search(r'\.%s\(([^()]*(?:\[[0-9]+\])?)\)' % name, text) or [None, None])[1]

def next_flop(net):
    # Breadth first through single-input cells, since repair can fan a
    # flop's output out through several buffers and inverters before the
    # next SI pin
    front = [net]
    for _ in range(16):
        following = []
        for net in front:
            flop = next((c for c in cells if pin(c, 'SI') == net), None)
            if flop is not None:
                return net, flop
            following += [pin(c, 'Y') for c in cells if pin(c, 'A') == net and pin(c, 'Y') and not pin(c, 'B')]
        front = following
        if not front:
            break
    return None, None

head, flop = next_flop('scan_in[3]')
if flop is not None and pin(flop, 'QN'):
    print(head, next_flop(pin(flop, 'QN'))[0] or '')
PY
)
if [ -n "$second" ] && grep -qF ".SI($second)" "$netlist"; then
  sed "s/\.SI($second)/.SI($head)/" "$netlist" > "$bad/bypass.v"
  expect scan 'FAIL: chain 3 shifts through' "${check[@]}" check-scan SCAN_NETLIST="$bad/bypass.v" SCAN_DIR="$bad/scan"
else
  missing scan "no flop after scan_in[3] found in $netlist"
fi

# ----------------------------------------------------------------------------
# Reset: axil_bresp keeps its value through reset
# ----------------------------------------------------------------------------

reset_netlist=${RESET_NETLIST:-$build/synth/hanley_ref.v}
mkdir -p "$bad/rtl"
sed 's/^\( *\)axil_bresp <= RESPONSE_OKAY;/\1axil_bresp <= axil_bresp;/' "$rtl/control_regs.sv" > "$bad/rtl/control_regs.sv"
reset_rtl=${sources/"$rtl/control_regs.sv"/$bad/rtl/control_regs.sv}
if ! cmp -s "$rtl/control_regs.sv" "$bad/rtl/control_regs.sv" && [ "$reset_rtl" != "$sources" ]; then
  expect reset 'unknown axil_bresp' "${check[@]}" check-reset-x RESET_RTL="$reset_rtl" RESET_NETLIST="$reset_netlist" \
    RESET_DIR="$bad/reset_x"
else
  missing reset "the reset of axil_bresp was not found in $rtl/control_regs.sv"
fi

# ----------------------------------------------------------------------------
# Reset: ref_valid keeps its value through reset, which an RTL assertion sees
# ----------------------------------------------------------------------------

sed 's/^\( *\)ref_valid <= 1.b0;/\1ref_valid <= ref_valid;/' "$rtl/playout.sv" > "$bad/rtl/playout.sv"
reset_rtl=${sources/"$rtl/playout.sv"/$bad/rtl/playout.sv}
if ! cmp -s "$rtl/playout.sv" "$bad/rtl/playout.sv" && [ "$reset_rtl" != "$sources" ]; then
  expect reset_core 'unknown ref_valid' "${check[@]}" check-reset-x RESET_RTL="$reset_rtl" RESET_NETLIST="$reset_netlist" \
    RESET_DIR="$bad/reset_core"
  if grep -qE '^rtl: [1-9][0-9]* assertion failures' "$bad/reset_core.log"; then
    echo "reset_core: $(grep -E '^rtl: [0-9]+ assertion failures' "$bad/reset_core.log")"
  else
    echo "reset_core: no RTL assertion failed on the unknown ref_valid"
    accepted=$((accepted + 1))
  fi
else
  missing reset_core "the reset of ref_valid was not found in $rtl/playout.sv"
fi

# ----------------------------------------------------------------------------
# Ring entry: slots skip DRAIN and enter XFORM before the fill's last writes
# ----------------------------------------------------------------------------

# The ring's own fill-role assertion fires on the same writes, so the run
# goes on past the first failure to reach the entry check. Release 1.5's
# ring takes the grant of a dropped fill's slot first in FILL, and the move
# to DRAIN follows it. The bench runs
# from its own sources' folder, so the paths given to it are absolute.
mkdir -p "$bad/ring_rtl"
cp "$rtl"/*.sv "$bad/ring_rtl/"
perl -0 -i -pe 's/(SLOT_FILL: begin\n(?:\s+if \(grant\[k\]\) begin\n\s+discard_next\[k\] = 1.b0;\n\s+end else)?\s+if \(fill_end && \(fill_end_slot == 2.\(k\)\)\) begin\n\s+state_next\[k\] = )SLOT_DRAIN;/${1}SLOT_QUEUED;/' \
  "$bad/ring_rtl/symbol_ring.sv"
if ! cmp -s "$rtl/symbol_ring.sv" "$bad/ring_rtl/symbol_ring.sv"; then
  expect ring_entry 'entry_after_write: ring check: slot [0-2] takes a fill write' bash -c \
    'RTL=$0/ring_rtl BUILD=$0/ring_bench/verilator LOGS=$0/ring_bench BENCH_ARGS=+verilator+error+limit+100 \
       $1 core_reset; status=$?; cat $0/ring_bench/core_reset.log; exit $status' "$(realpath "$bad")" "${src}tb/run_bench.sh"
else
  missing ring_entry "the move from FILL to DRAIN was not found in $rtl/symbol_ring.sv"
fi

# ----------------------------------------------------------------------------
# Clock: the placed design, before any tree
# ----------------------------------------------------------------------------

placed_db=${PLACED_DB:-$build/detail_place/hanley_ref.odb}
if [ -f "$placed_db" ]; then
  expect clock 'FAIL: core_clk has no clock tree' "${check[@]}" check-clock CLOCK_DB="$placed_db" CLOCK_DIR="$bad/clock"
else
  missing clock "no placed database before the tree, $placed_db"
fi

# ----------------------------------------------------------------------------
# Hold classes: a delay cell cut from its loads, and a layout without SPEF
# ----------------------------------------------------------------------------

hold_def=$(ls $build/{final,route}/hanley_ref.def 2>/dev/null | head -1)
tree_def=${HOLD_TREE_DEF:-$build/cts/hanley_ref.def}
if [ -n "$hold_def" ] && [ -f "${hold_def%.def}.spef" ]; then
  cell=$(awk '/^COMPONENTS/ { inside = 1 } inside && $3 ~ /^HB[0-9]xp67_/ { print $2; exit }' "$hold_def")
  sed "/^NETS/,/^END NETS/ s/ ( $cell Y )//" "$hold_def" > "$bad/cut.def"
  if [ -n "$cell" ] && ! cmp -s "$hold_def" "$bad/cut.def"; then
    expect hold_cut "FAIL: 1 of [0-9]+ delay cells without a class" "${check[@]}" hold-classes HOLD_DB="$bad/cut.def" \
      HOLD_SPEF="${hold_def%.def}.spef" HOLD_TREE_DEF="$tree_def" HOLD_DIR="$bad/hold_cut"
  else
    missing hold_cut "no delay cell output found in $hold_def"
  fi
  expect hold_spef 'FAIL: no file for HOLD_SPEF' "${check[@]}" hold-classes HOLD_DB="${hold_def%.def}.odb" \
    HOLD_SPEF="$bad/none.spef" HOLD_TREE_DEF="$tree_def" HOLD_DIR="$bad/hold_spef"
else
  missing hold_cut "no routed DEF with its SPEF"
  missing hold_spef "no routed DEF with its SPEF"
fi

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
# Shift power: a shift run in which chain 5 did not shift cleanly
# ----------------------------------------------------------------------------

shift=${SHIFT_POWER_DIR:-$build/checks/shift_power}
if [ -f "$shift/sim.log" ] && [ -f "$shift/power.txt" ]; then
  mkdir -p "$bad/shift_power"
  cp "$shift/power.txt" "$bad/shift_power/"
  sed -E 's/^chain 5 length [0-9]+$/chain 5: no length up to 1792 delivers the pattern/;
          s/^(scan shift: [0-9]+ cycles), 0 chains/\1, 1 chains/' "$shift/sim.log" > "$bad/shift_power/sim.log"
  expect shift-power 'FAIL: 1 chains without a clean shift' \
    python3 flow/shift_power.py "$bad/shift_power" --netlist unknown
else
  missing shift-power "no shift power results in $shift"
fi

# ----------------------------------------------------------------------------
# Power tables: a clock-region report without cg_fft
# ----------------------------------------------------------------------------

if [ -f "$power/partial_load/clock_regions.txt" ] && [ -f "$shift/power.txt" ]; then
  for load in full_load idle partial_load; do
    mkdir -p "$bad/power_report/$load"
    cp "$power/$load/power.txt" "$power/$load/sim.log" "$power/$load/clock_regions.txt" "$bad/power_report/$load/"
  done
  sed -i '/^cg_fft /d' "$bad/power_report/partial_load/clock_regions.txt"
  cp doc/power.rst "$bad/power_report/power.rst"
  expect power-report 'no line for cg_fft' python3 flow/power_report.py --power "$bad/power_report" --shift "$shift" \
    --netlist unknown --spef unknown --sdc constraints/hanley_ref.func.sdc \
    --shift-sdc constraints/hanley_ref.shift.sdc --layout-run 0 "$bad/power_report/power.rst"
else
  missing power-report "no clock-region or shift power results"
fi

# ----------------------------------------------------------------------------
# Pin tables: a final layout with one signal pin taken out
# ----------------------------------------------------------------------------

if [ -f "$build/final/hanley_ref.def" ] && [ -f "$build/checks/scan/sim.log" ]; then
  awk '/^(UNITS|DIEAREA)/ { print } /^PINS/ { pins = 1 } pins { print } /^END PINS/ { exit }' \
    "$build/final/hanley_ref.def" | sed '/^    - scan_en /,/;$/d' > "$bad/pins.def"
  cp doc/integration.rst "$bad/integration.rst"
  expect pin-table 'PINS declares [0-9]+ pins, [0-9]+ were read' python3 flow/pin_table.py --def "$bad/pins.def" \
    --chains "$build/cts/scan_chains.txt" --shift-log "$build/checks/scan/sim.log" --layout-run 0 "$bad/integration.rst"
else
  missing pin-table "no final layout or scan check log"
fi

# ----------------------------------------------------------------------------
# Overflow: the route log with four gcell edges over after its last step
# ----------------------------------------------------------------------------

# A stage without a repair step of its own, such as change 3's ECO, names
# its steps in OVERFLOW_STEPS.
route_log=${ROUTE_LOG:-$build/route/route.log}
steps=${OVERFLOW_STEPS:-global_route repair}
last=${steps##* }
if [ -f "$route_log" ]; then
  sed -E "s/^(Overflow after ${last/_/ }: )[0-9]+ /\\14 /" "$route_log" > "$bad/route.log"
  expect overflow "FAIL: overflow after $last" "${check[@]}" check-overflow ROUTE_LOG="$bad/route.log" \
    OVERFLOW_STEPS="$steps"
else
  missing overflow "no route log $route_log"
fi

# ----------------------------------------------------------------------------
# Views: a missing FF model, a setup arc 10 ps off, M9 blocked over the
# supply pins
# ----------------------------------------------------------------------------

views=$build/views
if [ -f "$views/hanley_ref_ss.lib" ] && [ -f "$views/hanley_ref.lef" ]; then
  for case in missing setup blocked; do
    mkdir -p "$bad/views_$case"
    for file in "$views"/hanley_ref*; do
      ln -sf "$(realpath "$file")" "$bad/views_$case/"
    done
  done
  rm "$bad/views_missing/hanley_ref_ff.lib"
  expect views_missing 'FAIL: Liberty FF view .* is missing' \
    "${check[@]}" check-views VIEWS_DIR="$bad/views_missing" VIEWS_REPORT="$bad/views_missing.txt"

  rm "$bad/views_setup/hanley_ref_ss.lib"
  awk '!done && /timing_type : setup_rising;/ { shift = 1 }
       shift && /values\("/ { match($0, /-?[0-9.]+/); $0 = substr($0, 1, RSTART - 1) (substr($0, RSTART, RLENGTH) + 10) substr($0, RSTART + RLENGTH); shift = 0; done = 1 }
       { print }' "$views/hanley_ref_ss.lib" > "$bad/views_setup/hanley_ref_ss.lib"
  expect views_setup 'FAIL: hanley_ref_ss.lib: check .* setup .* at 0 ps' \
    "${check[@]}" check-views VIEWS_DIR="$bad/views_setup" VIEWS_REPORT="$bad/views_setup.txt"

  rm "$bad/views_blocked/hanley_ref.lef"
  awk '/^  OBS/ { blocked = 1 }
       blocked && /^  END/ { print "    LAYER M9 ;"; print "     RECT  0 0 299.376 200.88 ;"; blocked = 0 }
       { print }' "$views/hanley_ref.lef" > "$bad/views_blocked/hanley_ref.lef"
  expect views_blocked 'FAIL: LEF obstruction on M9 covers a supply pin' \
    "${check[@]}" check-views VIEWS_DIR="$bad/views_blocked" VIEWS_REPORT="$bad/views_blocked.txt"
else
  missing views "no views in $views"
fi

# The frozen table's exceptions of change 1 against the ECO's patch report,
# with one removed cell left out
eco_report=${ECO_REPORT:-$build/eco1/patch.txt}
if [ "$eco_report" = none ]; then
  echo "eco1_frozen: not run, this layout's frozen table has no exceptions to check"
elif [ -f "$eco_report" ]; then
  awk '/^    "_[0-9]+_",/ && !dropped { dropped = 1; next } { print }' signoff/hanley_ref_eco1.toml \
      > "$bad/eco1_frozen.toml"
  expect eco1_frozen 'FAIL: the except list' python3 flow/eco1_frozen.py "$eco_report" "$bad/eco1_frozen.toml" --check
else
  missing eco1_frozen "no patch report in $eco_report"
fi

# Change 3's cell comparison against release 1.3, with the first logic cell
# (not a filler, tap or spare) moved by a site
if [ -n "${ECO2_START_DEF:-}" ] && ! { [ -f "$ECO2_START_DEF" ] && [ -f "$build/final/hanley_ref.def" ] \
                                        && [ -f "$build/touched.txt" ]; }; then
  missing eco2_moved "no start DEF, final DEF or touched list in $build"
elif [ -n "${ECO2_START_DEF:-}" ]; then
  awk '/^COMPONENTS/ { inside = 1 } inside && !done && /\+ PLACED \( [0-9]+ / && $2 ~ /^_[0-9]+_$/ {
         match($0, /\+ PLACED \( [0-9]+/); x = substr($0, RSTART + 11, RLENGTH - 11) + 54
         $0 = substr($0, 1, RSTART + 10) x substr($0, RSTART + RLENGTH); done = 1 } { print }' \
      "$build/final/hanley_ref.def" > "$bad/eco2_moved.def"
  expect eco2_moved 'FAIL [0-9]+ cells differ' python3 flow/eco2_compare.py "$ECO2_START_DEF" "$bad/eco2_moved.def" \
    --touched "$build/touched.txt"
fi

# Change 3's equivalence step against release 1.3's synthesis, which lacks
# DONE and reads the old revision. Its make runs in the top build folder
# (ECO2_TOP_BUILD), where the ECO's database is build/eco2/final.
if [ -n "${ECO2_WRONG_GOLDEN:-}" ]; then
  if [ -f "$ECO2_WRONG_GOLDEN" ] && [ -n "${ECO2_TOP_BUILD:-}" ]; then
    expect eco2_equiv 'equivalence: [a-z]+ exit [1-9]' make -s eco2-equiv-layout BUILD="$ECO2_TOP_BUILD" \
      ECO2_EQUIV_GOLDEN="$ECO2_WRONG_GOLDEN" ECO2_EQUIV_DIR="$bad/eco2_equiv"
  else
    missing eco2_equiv "no golden netlist $ECO2_WRONG_GOLDEN or no ECO2_TOP_BUILD"
  fi
fi

# Change 3's mask comparison, with a square of 1 um added to the Active
# layer of the ECO's GDS. Its make runs in the top build folder.
if [ -n "${ECO2_TOP_BUILD:-}" ]; then
  if [ -f "$build/final/hanley_ref.gds" ]; then
    python3 - "$build/final/hanley_ref.gds" "$bad/eco2_masks.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
active = layout.layer(11, 0)
top.shapes(active).insert(db.DBox(100.0, 100.0, 101.0, 101.0))
layout.write(sys.argv[2])
PYTHON
    expect eco2_masks 'FAIL layer 11/0 \(Active\) differs' make -s eco2-masks-check BUILD="$ECO2_TOP_BUILD" \
      ECO2_MASKS_GDS="$bad/eco2_masks.gds" ECO2_MASKS_OUT="$bad/eco2_masks.txt"
  else
    missing eco2_masks "no GDS in $build/final"
  fi
fi

# check-util only reads the floorplan check's report, and no bad input of
# its own is made for the utilization limit there.
echo "util: no bad input, the utilization limit is the floorplan check's"

echo "bad inputs: $refused refused, $accepted accepted or not made"
echo "$refused passed, $accepted failed"
[ "$accepted" -eq 0 ]
