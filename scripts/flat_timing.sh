#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh  Flat timing in every mode and corner, and skew between levels
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=$(realpath -m "${BUILD:-build}")
out=$(realpath -m "${FLAT_OUT:-$build/flat}")
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
skew_limit=30
levels="dunlin_ra lane_quad ra_engine"

mkdir -p "$out"
failed=0
checks=0
: > "$out/summary.txt"

# One result line, kept for the summary
report() {
  echo "$*"
  echo "$*" >> "$out/summary.txt"
}

miss() {
  report "FAIL $*"
  failed=$((failed + 1))
}

# ==============================================================================
# Inputs
# ==============================================================================

command -v sta > /dev/null || miss "input: sta not found"

for level in $levels; do
  variable=FLAT_RESULTS_$level
  results=$(realpath -m "${!variable:-$build/$level/results/asap7/$level/base}")
  export "$variable=$results"
  for file in 6_final.v 6_final.spef; do
    [ -r "$results/$file" ] || miss "input: $results/$file missing"
  done
done

for mode in $modes; do
  for level in $levels; do
    [ -r "constraints/${level}_$mode.sdc" ] || miss "input: constraints/${level}_$mode.sdc missing"
  done
done

# Libraries as the lane partition's flow lists them, register file included
source scripts/flow_libraries.sh
for corner in $corners; do
  [ -n "${library_files[$corner]:-}" ] || miss "input: no libraries for the $corner corner"
  for file in ${library_files[$corner]:-}; do
    [ -r "$file" ] || miss "input: $file missing"
  done
done

if [ $failed -ne 0 ]; then
  report "FLAT SUMMARY: inputs incomplete, nothing timed"
  exit 1
fi

# ==============================================================================
# Runs
# ==============================================================================

# A number as the session printed it, or nothing
field() {
  awk -v key="$1" -v word="$2" '$0 ~ key { print $word; exit }' "$3"
}

is_number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    work=$out/${mode}_$corner
    mkdir -p "$work"
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CONSTRAINTS=$PWD/constraints FLAT_WORK=$work \
      FLAT_LIBS="${library_files[$corner]}" \
      timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    report "RUN $mode $corner ${seconds} s, log $log"
    checks=$((checks + 1))
    before=$failed

    # Status, errors and warnings. A clean run gives no warning, and each one
    # names something that the tool could not read or match.
    [ $status -eq 0 ] || miss "$mode $corner: sta ended with status $status"
    grep -q "^FLAT DONE $mode $corner " "$log" || miss "$mode $corner: the session did not finish"
    while IFS= read -r line; do
      miss "$mode $corner: $line"
    done < <(grep -E '^(Error|Warning|CHECK FAIL)' "$log" | sed 's/^CHECK FAIL //' | head -n 20)

    # Slack
    setup=$(field "^RESULT $mode $corner setup " 6 "$log")
    hold=$(field "^RESULT $mode $corner hold " 6 "$log")
    for value in "$setup" "$hold"; do
      is_number "$value" || miss "$mode $corner: no slack read from the RESULT lines"
    done
    grep -E "^(RESULT|PATH|BOUNDARY|MAXSLEW|SLEWPIN) $mode $corner " "$log" >> "$out/summary.txt"
    if is_number "$setup" && is_number "$hold" && [ $failed -eq $before ] \
       && awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then
      report "FLAT PASS $mode $corner setup $setup hold $hold"
    else
      [ $failed -eq $before ] && failed=$((failed + 1))
      report "FLAT FAIL $mode $corner setup ${setup:-none} hold ${hold:-none}"
    fi

    # Slew at every pin, against the libraries' limit
    checks=$((checks + 1))
    over=$(field "^MAXSLEW $mode $corner " 5 "$log")
    worst=$(field "^MAXSLEW $mode $corner " 7 "$log")
    pin=$(field "^MAXSLEW $mode $corner " 9 "$log")
    limit=$(field "^MAXSLEW $mode $corner " 11 "$log")
    if ! is_number "$over" || ! is_number "$worst" || ! is_number "$limit"; then
      miss "$mode $corner: no slew read from the MAXSLEW line"
    elif [ "$over" -gt 0 ]; then
      failed=$((failed + 1))
      report "SLEW FAIL $mode $corner $over pins over $limit ps, worst $worst ps at $pin"
    else
      report "SLEW PASS $mode $corner 0 pins over $limit ps"
    fi

    # Skew between levels, from the functional mode
    if [ "$mode" = func ]; then
      pairs=0
      while read -r tag skew_corner skew from arrow to rest; do
        checks=$((checks + 1))
        pairs=$((pairs + 1))
        if ! is_number "$skew" || [ "$arrow" != "->" ]; then
          miss "$mode $corner: unreadable skew line: $tag $skew_corner $skew $from $arrow $to"
        elif awk -v skew="$skew" -v limit=$skew_limit 'BEGIN { exit !(skew <= limit && skew >= -limit) }'; then
          report "SKEW PASS $corner $skew $from -> $to"
        else
          failed=$((failed + 1))
          report "SKEW FAIL $corner $skew $from -> $to ($rest)"
        fi
      done < <(grep "^SKEW $corner " "$log")
      [ $pairs -gt 0 ] || miss "$mode $corner: no skew between levels reported"
    fi
  done
done

# ==============================================================================
# Summary
# ==============================================================================

if [ $failed -ne 0 ]; then
  report "FLAT SUMMARY: FAIL, $failed failure lines over $checks checks, report $out/flat_timing.rpt"
else
  report "FLAT SUMMARY: PASS, $checks checks, report $out/flat_timing.rpt"
fi

{
  echo "Flat timing of dunlin_ra in the modes $modes at the corners $corners."
  echo "Slack in ns. Skew between levels in ps from the functional mode, limit $skew_limit ps."
  echo "Slew in ps at every pin of the flat design, nets tied to a constant aside."
  echo
  for level in $levels; do
    variable=FLAT_RESULTS_$level
    echo "$level: ${!variable}"
  done
  echo
  cat "$out/summary.txt"
} > "$out/flat_timing.rpt"

[ $failed -eq 0 ]
