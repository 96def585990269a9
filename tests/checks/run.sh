#!/usr/bin/env bash
# Floorplan check and its negative test

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-bira_ra}
database=${2:-build/$level/placed.odb}
shift $(( $# < 2 ? $# : 2 ))
options=("$@")
work=${CHECKS_WORK:-build/checks}
mkdir -p "$work"
damaged=${CHECKS_DAMAGED:-$work/${level}_damaged.odb}

check() {
  openroad -python -exit -no_splash scripts/check_floorplan.py "$level" --db "$1" "${options[@]}" 2>&1 \
    | grep -v 'ORD-0039'
  return "${PIPESTATUS[0]}"
}

# Check the database as built
echo "run: checking $database"
check "$database" | tee "$work/${level}_good.log"
good=${PIPESTATUS[0]}

# Damage a copy and check it again
echo "run: damaging a copy of $database"
openroad -python -exit -no_splash tests/checks/damage_floorplan.py "$database" "$damaged" 2>&1 \
  | grep -v 'ORD-0039'
damage=${PIPESTATUS[0]}
if [ "$damage" -eq 0 ]; then
  echo "run: checking $damaged"
  check "$damaged" > "$work/${level}_damaged.log"
  bad=$?
  grep '^FAIL\|passed,' "$work/${level}_damaged.log"
fi

# Require a pass on the good database and every damage caught
status=0
if [ "$good" -ne 0 ]; then
  echo "run: FAIL the check failed on $database"
  status=1
fi
if [ "$damage" -ne 0 ]; then
  echo "run: FAIL the damaged copy could not be written"
  status=1
else
  if [ "$bad" -eq 0 ]; then
    echo "run: FAIL the check passed the damaged copy"
    status=1
  fi
  # Utilization is held at one stage per level, so it is caught only where the good run held it
  caught=(macro_keepout macro_orientation ingress_north signal_wire_layers scan_chains)
  if grep -q '^PASS tap_inputs:' "$work/${level}_good.log"; then
    caught+=(tap_inputs tap_cells)
  fi
  if grep -q '^INFO utilization:' "$work/${level}_good.log"; then
    echo "run: utilization not held at this stage, so its damage is not looked for"
  else
    caught+=(utilization)
  fi
  for name in "${caught[@]}"; do
    if ! grep -q "^FAIL $name:" "$work/${level}_damaged.log"; then
      echo "run: FAIL $name did not catch its damage"
      status=1
    fi
  done
fi
if [ "$status" -eq 0 ]; then
  echo "run: PASS $level passes as built and fails when damaged"
fi
exit "$status"
