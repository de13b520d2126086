#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_check_bad_inputs.sh
# Clock-tree and floorplan checks on a bad ECO 2 database
# ----------------------------------------------------------------------------

set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 ECO2_DB FREE_SPARE_TABLE WORK_DIR" >&2
  exit 2
fi
database=$1
table=$2
work=$3
taken=${TAKEN:-eco/eco2/taken_spares.txt}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}

for file in "$database" "$table" "$taken" "${SCAN_CHAINS:-}"; do
  if [ ! -f "$file" ]; then
    echo "input '$file' not found (ECO2_DB, FREE_SPARE_TABLE, TAKEN and SCAN_CHAINS are needed)"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

rm -f "$work/taken_flop_tied.odb"
if ! DB=$database TAKEN=$taken DAMAGED_DB=$work/taken_flop_tied.odb \
    $openroad tests/cases/eco2/taken_flop_tied.tcl > "$work/damage.log" 2>&1 \
    || [ ! -f "$work/taken_flop_tied.odb" ]; then
  tail -n 20 "$work/damage.log"
  echo "taken_flop_tied: bad database could not be written"
  exit 1
fi
grep '^tied ' "$work/damage.log"
flop=$(sed -n 's/^tied \([^/]*\)\/CLK .*/\1/p' "$work/damage.log")
[ -n "$flop" ] || { echo "the damage log does not name the flop"; exit 1; }

# Each check must fail with its message
passed=0
failed=0
expect_failure() {
  local label=$1 expected=$2 log=$work/$1.log
  shift 2
  timeout "${CHECK_TIMEOUT:-1800}" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(FAIL|CLOCK TREE|FLOORPLAN)' "$log" | head -n 6 | sed "s/^/  $label: /"
  if [ $status -eq 0 ]; then
    echo "missed: $label passed"
    failed=$((failed + 1))
  elif ! grep -qF "$expected" "$log"; then
    echo "missed: $label failed without '$expected'"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

expect_failure clock_tree "${CLOCK_MESSAGE:-FAIL register clock pin $flop/CLK has no clock}" \
  env SPARE_TABLE="$table" DB="$work/taken_flop_tied.odb" CORNER=ss $openroad scripts/check_clock_tree.tcl
expect_failure floorplan "${FLOORPLAN_MESSAGE:-$flop}" \
  env SPARE_TABLE="$table" PLACED_DB="$work/taken_flop_tied.odb" $openroad scripts/check_floorplan.tcl

echo "ECO 2 check bad inputs: $passed failed as expected, $failed missed"
[ $failed -eq 0 ]
