#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bad_inputs.sh
# ECO route checks on damaged inputs
# ----------------------------------------------------------------------------

set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 RELEASE_DB ECO_ROUTE_DIR" >&2
  exit 2
fi

release=$1
routed=$2/${DESIGN:-stallion_eq}.odb
rerouted=$2/rerouted_nets.txt
work=${WORK_DIR:-build/eco_bad_inputs}
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
passed=0
failed=0

expect_failure() {
  local label=$1 log=$2 status=$3
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "missed: $label passed the comparison"
    failed=$((failed + 1))
    return
  fi
  for expected in "$@"; do
    if grep -qE "$expected" "$log"; then
      passed=$((passed + 1))
    else
      echo "missed: $label did not report '$expected'"
      failed=$((failed + 1))
    fi
  done
}

# Allow list without the reg_clk leaf net that the edit touched
grep -v '^clknet_leaf_6_reg_clk ' "$rerouted" > "$work/rerouted_without_clock_leaf.txt"
"$python" scripts/compare_wires.py "$release" "$routed" \
  --allow "$work/rerouted_without_clock_leaf.txt" > "$work/short_list.log" 2>&1
status=$?
grep -E 'NOT ALLOWED|COMPARE' "$work/short_list.log"
expect_failure "short allow list" "$work/short_list.log" $status \
  '^clknet_leaf_6_reg_clk .*NOT ALLOWED'

# One held net without its wire and one grid shape removed
if ! ECO_DB=$routed REROUTED_NETS=$rerouted DAMAGED_DB=$work/damaged.odb $openroad tests/cases/eco/damage_wires.tcl \
    > "$work/damage.log" 2>&1; then
  tail -n 20 "$work/damage.log"
  echo "damaged database could not be written"
  exit 1
fi
grep '^removed' "$work/damage.log"
held=$(sed -n 's/^removed the wire of //p' "$work/damage.log")
"$python" scripts/compare_wires.py "$release" "$work/damaged.odb" --allow "$rerouted" \
  > "$work/damaged.log" 2>&1
status=$?
grep -E 'NOT ALLOWED|COMPARE' "$work/damaged.log"
expect_failure "damaged database" "$work/damaged.log" $status \
  "^$(printf '%s' "$held" | sed 's/[][\\.*^$]/\\&/g') .*wires .*NOT ALLOWED" '^VDD .*special .*NOT ALLOWED'

# Connection check of the ECO route on a rerouted net without one via
ECO_DB=$routed REROUTED_NETS=$rerouted $openroad tests/cases/eco/break_wire.tcl > "$work/break.log" 2>&1
grep -E '^(net|before|after):' "$work/break.log"
if grep -q '^before: 0 unconnected pins, 0 floating' "$work/break.log" &&
   grep -qE '^after: ([1-9][0-9]* unconnected pins|0 unconnected pins .*, [1-9][0-9]* floating)' "$work/break.log"; then
  passed=$((passed + 1))
else
  echo "missed: the connection check did not see the removed via"
  failed=$((failed + 1))
fi

echo "ECO route bad inputs: $passed caught, $failed missed"
[ $failed -eq 0 ]
