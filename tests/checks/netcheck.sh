#!/usr/bin/env bash
# Netlist checks and their negative tests

set -uo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/hornby_bira/results/asap7/hornby_bira/base/1_2_yosys.v}
partition=${PARTITION_NETLIST:-build/bira_ra/results/asap7/bira_ra/base/1_2_yosys.v}
top_db=${TOP_DB:-build/hornby_bira/placed.odb}
partition_db=${PARTITION_DB:-build/bira_ra/placed.odb}
scan_source=${SCAN_SOURCE:-db}
work=${NETCHECK_WORK:-build/netcheck}
groups=${*:-isolation upf fourstate scan}

# The damage script writes only under build/netcheck
copies=${NETCHECK_COPIES:-build/netcheck}
mkdir -p "$work" "$copies"

passed=0
failed=0

# Run one check and compare its exit status with the expected outcome
expect() {
  local outcome=$1 name=$2
  shift 2
  echo "netcheck: $name"
  "$@" 2>&1 | grep --line-buffered -v 'ORD-0039' | tee "$work/$name.log"
  local status=${PIPESTATUS[0]}
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && grep -q '^FAIL' "$work/$name.log"; then
    echo "netcheck: $name failed as it must"
    passed=$((passed + 1))
  else
    echo "netcheck: FAIL $name should $outcome, exit status $status"
    failed=$((failed + 1))
  fi
}

# Write a damaged copy, counting a failure to write it
damage() {
  echo "netcheck: writing a damaged copy"
  if ! "$@"; then
    echo "netcheck: FAIL the damaged copy could not be written"
    failed=$((failed + 1))
    return 1
  fi
}

for group in $groups; do
  case $group in
    isolation)
      expect pass isolation python3 scripts/check_isolation.py "$top" --db "$top_db" --work "$work"
      damage python3 tests/checks/damage_netlist.py clamp "$copies/hornby_bira_clamp_damaged.v" "$top" \
        && expect fail isolation_damaged python3 scripts/check_isolation.py "$copies/hornby_bira_clamp_damaged.v" \
          --work "$work"
      damage openroad -python -exit -no_splash tests/checks/damage_netlist.py placement \
          "$copies/hornby_bira_placement_damaged.odb" "$top_db" \
        && expect fail isolation_placement_damaged python3 scripts/check_isolation.py "$top" \
          --db "$copies/hornby_bira_placement_damaged.odb" --work "$work"
      ;;
    upf)
      expect pass upf env UPF_DB="$top_db" openroad -no_splash -exit scripts/check_upf.tcl
      damage python3 tests/checks/damage_netlist.py upf "$copies/hornby_bira_damaged.upf" upf/hornby_bira.upf \
        && expect fail upf_damaged env UPF_DB="$top_db" UPF_FILE="$copies/hornby_bira_damaged.upf" \
          openroad -no_splash -exit scripts/check_upf.tcl
      ;;
    fourstate)
      expect pass fourstate python3 tests/fourstate/run.py --top "$top" --partition "$partition" \
        --work "$work/fourstate"
      damage python3 tests/checks/damage_netlist.py clamp "$copies/hornby_bira_clamp_damaged.v" "$top" \
        && expect fail fourstate_clamp_damaged python3 tests/fourstate/run.py --only isolation \
          --top "$copies/hornby_bira_clamp_damaged.v" --work "$work/fourstate_damaged"
      damage python3 tests/checks/damage_netlist.py reset "$copies/hornby_bira_reset_damaged.v" "$top" \
          --port fuse_ready \
        && expect fail fourstate_reset_damaged python3 tests/fourstate/run.py --only resets \
          --top "$copies/hornby_bira_reset_damaged.v" --partition "$partition" --work "$work/fourstate_damaged"
      ;;
    scan)
      # Take the chains from the databases, or from netlists that already hold them
      if [ "$scan_source" = netlist ]; then
        stitched=$partition
        expect pass scan python3 scripts/scan_shift.py "$stitched" --top bira_ra --work "$work/scan"
        expect pass scan_top python3 scripts/scan_shift.py "$top" "$stitched" --top hornby_bira \
          --work "$work/scan_top"
      else
        expect pass scan python3 scripts/scan_shift.py --odb "$partition_db" --top bira_ra --work "$work/scan"
        stitched=$work/scan/$(basename "$partition_db" .odb)_stitched.v
        expect pass scan_top python3 scripts/scan_shift.py --odb "$top_db" "$stitched" --top hornby_bira \
          --work "$work/scan_top"
      fi
      damage python3 tests/checks/damage_netlist.py chain "$copies/bira_ra_chain_damaged.v" "$stitched" \
          --top bira_ra \
        && expect fail scan_damaged python3 scripts/scan_shift.py "$copies/bira_ra_chain_damaged.v" --top bira_ra \
          --work "$work/scan_damaged"
      ;;
    *)
      echo "netcheck: FAIL unknown group $group"
      failed=$((failed + 1))
      ;;
  esac
done

echo "netcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
