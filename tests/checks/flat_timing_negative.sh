#!/usr/bin/env bash
# Flat timing check on damaged inputs

set -uo pipefail
cd "$(dirname "$0")/../.."

ra_results=build/bira_ra/results/asap7/bira_ra/base
ra_netlist=${FLAT_RA_NETLIST:-$ra_results/6_final.v}
ra_spef=${FLAT_RA_SPEF:-$ra_results/6_final.spef}
work=build/flat_timing/negative
export FLAT_MODES=${FLAT_MODES:-func}
export FLAT_CORNERS=${FLAT_CORNERS:-slow}
export FLAT_JOBS=1
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Check the inputs
for path in "$ra_netlist" "$ra_spef"; do
  if [ ! -s "$path" ]; then
    echo "flat_timing_negative: FAIL missing input $path"
    exit 1
  fi
done

# Cut the partition SPEF in half
echo "flat_timing_negative: writing damaged copies of $ra_spef and $ra_netlist"
head -c $(( $(stat -c %s "$ra_spef") / 2 )) "$ra_spef" > "$work/truncated.spef"

# Drop the first partition net that has a driver and a load but no port
awk -v dropped="$work/dropped_net.txt" '
  /^\*D_NET / { held = $0 "\n"; name = $2; port = 0; drivers = 0; loads = 0; inside = 1; next }
  inside {
    held = held $0 "\n"
    if ($1 == "*P") port = 1
    if ($1 == "*I" && $3 == "O") drivers++
    if ($1 == "*I" && $3 == "I") loads++
    if ($1 == "*END") {
      inside = 0
      if (!done && !port && drivers == 1 && loads > 0) { done = 1; print name > dropped }
      else printf "%s", held
    }
    next
  }
  { print }
' "$ra_spef" > "$work/unannotated.spef"
if [ ! -s "$work/dropped_net.txt" ]; then
  echo "flat_timing_negative: FAIL found no partition net to drop"
  exit 1
fi
echo "flat_timing_negative: dropped net $(cat "$work/dropped_net.txt") from the partition SPEF"

# Rename one cell of the partition netlist
cell=$(grep -m1 -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[LRS]* ' "$ra_netlist" | tr -d ' ')
sed "0,/^ *$cell /s//  ${cell}_UNKNOWN /" "$ra_netlist" > "$work/unknown_cell.v"
echo "flat_timing_negative: renamed one $cell to ${cell}_UNKNOWN in the partition netlist"

# Run the check on one damaged input and require exit status 2 with the expected reason
expect() {
  local name=$1 reason=$2
  shift 2
  echo "flat_timing_negative: $name"
  env "$@" FLAT_WORK="$work/$name" bash scripts/flat_timing.sh > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 2 ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "flat_timing_negative: $name caught: $(grep -m1 -- "$reason" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "flat_timing_negative: FAIL $name gave exit status $status without '$reason'; see $work/$name.log"
    failed=$((failed + 1))
  fi
}

expect missing_spef "missing or empty input" FLAT_RA_SPEF="$work/absent.spef"
expect truncated_spef "truncated.spef line [0-9]*, syntax error\|lack parasitics" FLAT_RA_SPEF="$work/truncated.spef"
expect unannotated_net "unannotated u_ra/" FLAT_RA_SPEF="$work/unannotated.spef"
expect unknown_cell "hornby_bira did not link" FLAT_RA_NETLIST="$work/unknown_cell.v"
expect time_out "timed out after 10 s" FLAT_TIMEOUT=10

echo "flat_timing_negative: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
