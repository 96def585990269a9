#!/usr/bin/env bash
# Flat timing of Hornby-BIRA

set -uo pipefail
cd "$(dirname "$0")/.."

ra_results=build/bira_ra/results/asap7/bira_ra/base
top_results=build/hornby_bira/results/asap7/hornby_bira/base
export FLAT_RA_NETLIST=${FLAT_RA_NETLIST:-$ra_results/6_final.v}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_RA_SPEF=${FLAT_RA_SPEF:-$ra_results/6_final.spef}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
work=${FLAT_WORK:-build/flat_timing}
modes=(${FLAT_MODES:-func ra_off shift capture})
corners=(${FLAT_CORNERS:-slow fast})
limit=${FLAT_TIMEOUT:-3600}
jobs=${FLAT_JOBS:-4}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi

# Check the tools and inputs
if ! command -v sta > /dev/null; then
  echo "flat_timing: ERROR sta is not on PATH"
  exit 2
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "flat_timing: ERROR FLOW_HOME is not set"
  exit 2
fi
missing=0
for path in "$FLAT_RA_NETLIST" "$FLAT_TOP_NETLIST" "$FLAT_RA_SPEF" "$FLAT_TOP_SPEF"; do
  if [ ! -s "$path" ]; then
    echo "flat_timing: ERROR missing or empty input $path"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 2
fi
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.rpt "$work"/*.result "$work"/*.status "$work"/summary.txt

# Time one mode at one corner in its own session
run() {
  local mode=$1 corner=$2
  local name=${mode}_$corner
  echo "flat_timing: $mode $corner: started"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/hornby_bira_$mode.sdc \
    FLAT_RESULTS=$work/$name.result FLAT_REPORT=$work/$name.rpt \
    timeout "$limit" sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$work/$name.log" | grep --line-buffered '^flat_timing:\|^Error'
  local status=${PIPESTATUS[0]}
  echo "$status" > "$work/$name.status"
  echo "flat_timing: $mode $corner: finished with exit status $status"
}

# Run the sessions, at most four at once
echo "flat_timing: ${#modes[@]} modes at ${#corners[@]} corners, $jobs at once, from"
echo "flat_timing:   $FLAT_RA_NETLIST with $FLAT_RA_SPEF"
echo "flat_timing:   $FLAT_TOP_NETLIST with $FLAT_TOP_SPEF"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$mode" "$corner" &
  done
done
wait

# Check each session's log and results
# Liberty warnings are the platform's own. A warning from the netlists, parasitics or constraints means that the run
# timed something other than the design, so it fails the run.
keys="design_setup setup_violations design_hold hold_violations setup_tns
  ingress_setup in_ready_setup boundary_in_setup boundary_out_setup inside_setup
  ingress_hold in_ready_hold boundary_in_hold boundary_out_hold inside_hold"
counts="registers unclocked"
errors=0
negatives=0
unclocked_runs=0
table=$work/summary.txt
notes=$(mktemp)
printf '%-7s %-5s %9s %11s %8s %9s %17s %17s %17s %17s %17s %17s\n' mode corner setup "setup TNS" hold \
  violating registers ingress in_ready "into u_ra" "out of u_ra" "inside u_ra" > "$table"
printf '%-7s %-5s %9s %11s %8s %9s %17s %17s %17s %17s %17s %17s\n' "" "" "" "" "" "s/h" "clocked/unclocked" \
  "setup/hold" "setup/hold" "setup/hold" "setup/hold" "setup/hold" >> "$table"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${mode}_$corner
    status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
    problem=""
    if [ "$status" = 124 ]; then
      problem="timed out after $limit s"
    elif [ "$status" != 0 ]; then
      problem="sta exit status $status: $(grep -m1 '^Error' "$work/$name.log")"
    fi
    warnings=$(awk '/^flat_timing: .*: reading netlists /{ design = 1 } design && /^Warning/' "$work/$name.log")
    if [ -z "$problem" ] && [ -n "$warnings" ]; then
      problem="$(echo "$warnings" | wc -l) warnings after the libraries, first: $(echo "$warnings" | head -1)"
    fi
    declare -A value=()
    examples=""
    if [ -z "$problem" ]; then
      complete=0
      while read -r key rest; do
        if [ "$key" = complete ] && [ -z "$rest" ]; then
          complete=1
        elif [[ " $keys " == *[[:space:]]$key[[:space:]]* ]] \
            && [[ $rest =~ ^(-?[0-9]+(\.[0-9]+)?|none|blocked)$ ]] && [ -z "${value[$key]:-}" ]; then
          value[$key]=$rest
        elif [[ " $counts test_mode_held test_mode_free " == *[[:space:]]$key[[:space:]]* ]] \
            && [[ $rest =~ ^[0-9]+$ ]] && [ -z "${value[$key]:-}" ]; then
          value[$key]=$rest
        elif [ "$key" = unclocked_pin ] && [[ $rest =~ ^[^[:space:]]+$ ]]; then
          examples="$examples $rest"
        else
          problem="unparsed result line '$key $rest'"
          break
        fi
      done < "$work/$name.result"
      for key in $keys $counts; do
        if [ -z "$problem" ] && [ -z "${value[$key]:-}" ]; then
          problem="no result for $key"
        fi
      done
      if [ -z "$problem" ] \
          && { [ "${value[registers]}" -eq 0 ] || [ "${value[unclocked]}" -gt "${value[registers]}" ]; }; then
        problem="${value[unclocked]} unclocked of ${value[registers]} register clock pins"
      fi
      if [ -z "$problem" ] && [ -n "${value[test_mode_held]:-}${value[test_mode_free]:-}" ] \
          && { [ -z "${value[test_mode_held]:-}" ] || [ -z "${value[test_mode_free]:-}" ]; }; then
        problem="test_mode loads incomplete"
      fi
      if [ -z "$problem" ] && [ "$complete" -ne 1 ]; then
        problem="results incomplete"
      fi
    fi
    if [ -n "$problem" ]; then
      errors=$((errors + 1))
      printf '%-7s %-5s %s\n' "$mode" "$corner" "not timed: $problem" >> "$table"
      echo "ERROR $mode $corner: $problem" >> "$notes"
      unset value
      continue
    fi

    # A group with no path at all matches nothing, except the clamped outputs in ra_off
    negative=""
    for key in $keys; do
      case ${value[$key]} in
        none)
          errors=$((errors + 1))
          echo "ERROR $mode $corner: no path in $key" >> "$notes" ;;
        -*)
          negative="$negative $key ${value[$key]}" ;;
      esac
    done
    if [ -n "$negative" ]; then
      negatives=$((negatives + 1))
      echo "FAIL $mode $corner:$negative" >> "$notes"
    fi

    # Check the register clocks
    if [ "${value[unclocked]}" -gt 0 ]; then
      unclocked_runs=$((unclocked_runs + 1))
      echo "FAIL $mode $corner: ${value[unclocked]} of ${value[registers]} registers unclocked, first:$examples" \
        >> "$notes"
    fi
    if [ -n "${value[test_mode_held]:-}" ]; then
      echo "$mode $corner: test_mode held at ${value[test_mode_held]} loads," \
        "${value[test_mode_free]} clock gate SE pins left free" >> "$notes"
    fi
    printf '%-7s %-5s %9s %11s %8s %9s %17s %17s %17s %17s %17s %17s\n' "$mode" "$corner" \
      "${value[design_setup]}" "${value[setup_tns]}" "${value[design_hold]}" \
      "${value[setup_violations]}/${value[hold_violations]}" \
      "$((value[registers] - value[unclocked]))/${value[unclocked]}" \
      "${value[ingress_setup]}/${value[ingress_hold]}" "${value[in_ready_setup]}/${value[in_ready_hold]}" \
      "${value[boundary_in_setup]}/${value[boundary_in_hold]}" \
      "${value[boundary_out_setup]}/${value[boundary_out_hold]}" \
      "${value[inside_setup]}/${value[inside_hold]}" >> "$table"
    unset value
  done
done

# Report and set the exit status
{
  echo
  echo "Slacks in ps. blocked: no path, because the ra_off clamps hold every partition output."
  echo "Registers: clock pins of registers and SRAMs that both edges of a clock reach, and the rest."
  echo "Inputs: $FLAT_RA_NETLIST, $FLAT_RA_SPEF, $FLAT_TOP_NETLIST, $FLAT_TOP_SPEF"
  cat "$notes"
} >> "$table"
rm -f "$notes"
cat "$table"
if [ "$errors" -gt 0 ]; then
  echo "flat_timing: ERROR $errors problems kept the check from running; see $table"
  exit 2
fi
failed=0
if [ "$unclocked_runs" -gt 0 ]; then
  echo "flat_timing: FAIL unclocked registers in $unclocked_runs of ${#modes[@]}x${#corners[@]} runs; see $table"
  failed=1
fi
if [ "$negatives" -gt 0 ]; then
  echo "flat_timing: FAIL negative slack in $negatives of ${#modes[@]}x${#corners[@]} runs; see $table"
  failed=1
fi
if [ "$failed" -eq 0 ]; then
  echo "flat_timing: PASS no negative slack and no unclocked register in any mode or corner; see $table"
fi
exit "$failed"
