#!/usr/bin/env bash
# ============================================================================
# window_trials.sh    Later triggers on the window_late run
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${1:-build/window_trials}
bound=37906

# Outcomes as samples of the captures from 13 and 27, then ERRORS, UNDERRUNS
# and SLOT_DROPS. The bench judges the ports against the files that it reads,
# which for a trial that the model refuses are the committed run with its
# triggers moved.
trials=(
  # Trial      From 13  From 27  Model                Ports                Bench
  "committed   37906    37906    22284,22284 0 0 0    22284,22284 0 0 0    pass"
  "later_1_13  37907    37906    refused              13216,22284 8 1 0    fail"
  "later_1_27  37906    37907    refused              22284,13216 8 1 0    fail"
  "late_38460  38460    37906    refused              13216,22284 8 1 0    fail"
  "late_38000  38000    37906    13216,22284 8 1 0    13216,22284 8 1 0    pass"
)
declare -A refusal=(
  [later_1_13]="slot choice for symbol 17 at 165908 is open"
  [later_1_27]="slot choice for symbol 3 at 697159 is open"
  [late_38460]="slot choice for symbol 16 at 128002 is open"
)

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

# Sample count of every capture, which must be accepted with one count
expected_samples() {
  local words counts=() index=0
  words=($(grep -v '^//' "$1/window_late.ref.hex")) || return 1
  while [ "$index" -lt "${#words[@]}" ]; do
    [ "$((16#${words[index]}))" -eq 1 ] || return 1
    [ "${words[index + 1]}" = "${words[index + 2]}" ] || return 1
    counts+=("$((16#${words[index + 1]}))")
    index=$((index + 4 + 16#${words[index + 3]}))
  done
  [ "${#counts[@]}" -eq 2 ] || return 1
  local IFS=,
  echo "${counts[*]}"
}

# ERRORS, UNDERRUNS and SLOT_DROPS from the last exact read of each
expected_counters() {
  local address value values=()
  for address in 0000000c 00000030 00000024; do
    value=$(awk -v address=$address '$1 == "21000000" && $3 == address { value = $4 } END { print value }' \
            "$1/window_late.cmd.hex")
    [ -n "$value" ] || return 1
    values+=("$((16#$value))")
  done
  echo "${values[*]}"
}

trigger_time() {
  local times
  times=$(awk -v symbol="$(printf '%08x' "$2")" '$1 == "10000000" && $3 == symbol { print $2 }' \
          "$1/window_late.cmd.hex")
  [ "$(wc -w <<< "$times")" -eq 1 ] || return 1
  echo "$((16#$times))"
}

move_trigger() {
  local before after
  before=$(trigger_time "$1" "$2") || return 1
  SYMBOL=$(printf '%08x' "$2") CYCLES=$3 perl -i -pe \
    's/^(10000000 )([0-9a-f]{8})( $ENV{SYMBOL} )/$1 . sprintf("%08x", hex($2) + $ENV{CYCLES}) . $3/e' \
    "$1/window_late.cmd.hex" || return 1
  after=$(trigger_time "$1" "$2") || return 1
  [ "$after" -eq $((before + $3)) ]
}

# ----------------------------------------------------------------------------
# Bench log
# ----------------------------------------------------------------------------

underrun='^ERROR reference at cycle [0-9]+: capture of trigger ([0-9]+) ended after ([0-9]+) samples \(no sample at its cadence slot\), expected at least [0-9]+$'
misread='^ERROR control at cycle [0-9]+: read of (00c|030|024) is ([0-9a-f]{8}), model [0-9a-f]{8} under mask ffffffff$'

# Values at the ports: the expectations, overridden by every mismatch that
# the bench printed. Any other message, or a count that the bench's summary
# does not confirm, leaves the run unparsed.
port_values() {
  local cases=$1 log=$2 samples counters first second line
  samples=$(expected_samples "$cases") && counters=$(expected_counters "$cases") \
    || { echo "case files of $cases unreadable"; return 1; }
  first=$(trigger_time "$cases" 13) && second=$(trigger_time "$cases" 27) \
    || { echo "triggers of $cases unreadable"; return 1; }

  local counts=(${samples/,/ }) values=($counters) reference=0 control=0
  while read -r line; do
    if [[ $line =~ $underrun ]]; then
      case ${BASH_REMATCH[1]} in
        "$first")  counts[0]=${BASH_REMATCH[2]} ;;
        "$second") counts[1]=${BASH_REMATCH[2]} ;;
        *) echo "unparsed: $line"; return 1 ;;
      esac
      reference=$((reference + 1))
    elif [[ $line =~ $misread ]]; then
      case ${BASH_REMATCH[1]} in
        00c) values[0]=$((16#${BASH_REMATCH[2]})) ;;
        030) values[1]=$((16#${BASH_REMATCH[2]})) ;;
        024) values[2]=$((16#${BASH_REMATCH[2]})) ;;
      esac
      control=$((control + 1))
    else
      echo "unparsed: $line"
      return 1
    fi
  done < <(grep '^ERROR' "$log")

  local summary verdict
  summary="errors tap 0 trigger 0 control $control reference $reference reset 0 timing 0"
  grep -qE "^bench: [0-9]+ cycles, .*, $summary\$" "$log" || { echo "no bench summary with $summary"; return 1; }
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  case $verdict in
    "BENCH PASS") verdict=pass ;;
    "BENCH FAIL") verdict=fail ;;
    *) echo "no verdict: $verdict"; return 1 ;;
  esac
  echo "${counts[0]},${counts[1]} ${values[*]} $verdict"
}

# ----------------------------------------------------------------------------
# Trial
# ----------------------------------------------------------------------------

run_trial() {
  local trial=$1 delay13=$2 delay27=$3 model=$4 ports=$5 folder=$out/$1 cases seen
  rm -rf "$folder"
  mkdir -p "$folder/model" "$folder/logs"

  # Generator at these delays
  cases=$folder/model
  if timeout 300 python3 tests/cases/generate.py window_late --late-delay 13="$delay13" \
       --late-delay 27="$delay27" --out "$cases" > "$folder/generate.log" 2>&1; then
    seen="$(expected_samples "$cases") $(expected_counters "$cases")" \
      || { echo "model files unreadable"; return 1; }
  else
    seen="refused: $(tail -n 1 "$folder/generate.log")"
  fi
  if [ "$model" = refused ]; then
    [[ $seen == "refused: block.Ambiguous: ${refusal[$trial]}"* ]] \
      || { echo "model $seen, expected a refusal with '${refusal[$trial]}'"; return 1; }
  else
    [ "$seen" = "$model" ] || { echo "model $seen, expected $model"; return 1; }
  fi

  # The default delays must give the committed run
  if [ "$delay13" -eq "$bound" ] && [ "$delay27" -eq "$bound" ]; then
    for file in window_late.cmd.hex window_late.ref.hex twiddle_0.hex twiddle_1.hex; do
      cmp -s "$cases/$file" "tests/cases/$file" || { echo "$file differs from tests/cases"; return 1; }
    done
  fi

  # Committed run with its triggers moved, for a refused trial
  if [ "$model" = refused ]; then
    cases=$folder/moved
    mkdir -p "$cases"
    cp tests/cases/window_late.cmd.hex tests/cases/window_late.ref.hex tests/cases/twiddle_0.hex \
       tests/cases/twiddle_1.hex "$cases/" || return 1
    move_trigger "$cases" 13 $((delay13 - bound)) && move_trigger "$cases" 27 $((delay27 - bound)) \
      || { echo "triggers not moved in $cases"; return 1; }
  fi

  # Bench run on the shared build
  BUILD=$out/verilator LOGS=$folder/logs CASES=$cases tb/run_bench.sh window_late > "$folder/bench.txt" 2>&1 || true
  [ -s "$folder/logs/window_late.log" ] || { echo "no bench log: $(tail -n 3 "$folder/bench.txt")"; return 1; }
  seen=$(port_values "$cases" "$folder/logs/window_late.log") || { echo "bench $seen"; return 1; }
  [ "$seen" = "$ports" ] || { echo "ports $seen, expected $ports"; return 1; }
  if [ "$model" = refused ]; then
    echo "model refused (${refusal[$trial]}), ports $seen"
  else
    echo "model $model, ports $seen"
  fi
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# Trials run one at a time. run_bench.sh rewrites the build's file list on
# every call, which a parallel build on the shared folder could read half
# written. After the first trial the build is found up to date.
mkdir -p "$out"
differ=0
for row in "${trials[@]}"; do
  read -r trial delay13 delay27 rest <<< "$row"
  set -- $rest
  if [ "$1" = refused ]; then
    model=refused
    shift
  else
    model="$1 $2 $3 $4"
    shift 4
  fi
  [ $# -eq 5 ] || { echo "$trial: row not in the table's form"; exit 1; }
  began=$SECONDS
  if result=$(run_trial "$trial" "$delay13" "$delay27" "$model" "$*"); then
    printf '%-11s %5d %5d  as expected  %s  %3d s\n' "$trial" "$delay13" "$delay27" "$result" $((SECONDS - began))
  else
    printf '%-11s %5d %5d  DIFFERS      %s\n' "$trial" "$delay13" "$delay27" "$result"
    differ=$((differ + 1))
  fi
done

echo "window trials: $((${#trials[@]} - differ)) of ${#trials[@]} as expected"
[ "$differ" -eq 0 ]
