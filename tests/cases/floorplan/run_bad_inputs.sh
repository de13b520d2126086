#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bad_inputs.sh
# Floorplan check must fail on a damaged database
# ----------------------------------------------------------------------------

set -u -o pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 PLACED_DB [SCAN_CHAINS]" >&2
  exit 2
fi

work=${WORK_DIR:-build/floorplan_bad_inputs}
mkdir -p "$work"
damaged=$work/damaged.odb
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}

if ! PLACED_DB=$1 DAMAGED_DB=$damaged $openroad tests/cases/floorplan/damage_database.tcl \
    > "$work/damage.log" 2>&1; then
  tail -n 20 "$work/damage.log"
  echo "damaged database could not be written"
  exit 1
fi
grep -E '^(rotated|moved)' "$work/damage.log"

expected_failures=("u_even.u_macro is R0, expected MY" "port scan_en is not on the west edge")

# The last flop of chain 10 (tap_clk) is replaced by the first of chain 0
chains=""
if [ $# -ge 2 ]; then
  chains=$work/scan_chains_mixed.txt
  awk '
    BEGIN { chain = -1 }
    /^chain/ { chain = $2 }
    chain == 0 && !/^chain/ && first == "" { first = $1 }
    { line[NR] = $0; if (chain == 10 && !/^chain/) last = NR }
    END {
      for (i = 1; i <= NR; i++) print (i == last ? "  " first : line[i])
    }' "$2" > "$chains"
  echo "moved the first flop of chain 0 into chain 10"
  expected_failures+=("chain 10 mixes clocks")
fi

PLACED_DB=$damaged SCAN_CHAINS=$chains $openroad scripts/check_floorplan.tcl \
  > "$work/check.log" 2>&1
status=$?
grep -E '^FAIL|CHECK' "$work/check.log" | head -n 12

passed=0
failed=0
for expected in "${expected_failures[@]}"; do
  if grep -qF "$expected" "$work/check.log"; then
    passed=$((passed + 1))
  else
    echo "missed: $expected"
    failed=$((failed + 1))
  fi
done
if [ $status -eq 0 ]; then
  echo "check passed the damaged database"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
