#!/bin/sh
# ----------------------------------------------------------------------------
# eco_mutants.sh
# Hand mutants of an ECO against its patched testbench
# ----------------------------------------------------------------------------

# Usage, from the repository root: scripts/eco_mutants.sh [MUTANT_DIR]
# Each MUTANT_DIR/*.patch applies to the patched copy. Every one must be caught.
# SOURCES is the command that makes the patched copy in the folder given
# after it, ECO 1's by default.
set -eu

mutants=${1:-tests/cases/eco1_mutants}
WORK=${WORK:-build/eco1/mutants}
THREADS=${THREADS:-4}
SOURCES=${SOURCES:-scripts/eco_sources.sh eco/eco1}
root=$(pwd)

ls "$mutants"/*.patch > /dev/null 2>&1 || { echo "eco_mutants: no mutant in $mutants"; exit 1; }
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Patched copy with an optional mutant on top, built and run in its own folder
bench() {
  copy=$WORK/$1
  $SOURCES "$copy/src" > "$copy.sources.log" 2>&1 ||
    { cat "$copy.sources.log"; echo "eco_mutants: the ECO patches do not apply"; exit 1; }
  if [ -n "$2" ] && ! patch -p1 -d "$copy/src" --batch --forward --fuzz=0 --no-backup-if-mismatch \
      --reject-file=- < "$2" > "$copy.patch.log" 2>&1; then
    cat "$copy.patch.log"
    echo "eco_mutants: $2 does not apply"
    exit 1
  fi
  passed=1
  (cd "$copy/src" && DATA_ROOT="$root" WORK="$copy/tb" THREADS="$THREADS" tb/run.sh) \
    > "$copy.runs.log" 2>&1 || passed=0
  if [ ! -x "$copy/tb/obj/Vstallion_eq_tb" ]; then
    cat "$copy.runs.log"
    echo "eco_mutants: $1 does not build"
    exit 1
  fi
}

# Without a mutant every run passes, or a caught mutant proves nothing
bench reference ""
if [ "$passed" -ne 1 ]; then
  cat "$WORK/reference.runs.log"
  echo "eco_mutants: the patched bench fails without a mutant"
  exit 1
fi

# Mutants
total=0
caught=0
for mutant in "$mutants"/*.patch; do
  name=$(basename "$mutant" .patch)
  total=$((total + 1))
  bench "$name" "$mutant"
  if [ "$passed" -eq 1 ]; then
    printf '%-34s SURVIVED\n' "$name"
    continue
  fi
  caught=$((caught + 1))
  runs=$(grep -v 'BENCH PASS' "$WORK/$name.runs.log" | cut -c1-26 | sed 's/ *$//' | tr '\n' ',' | sed 's/,$//')
  first=$(grep -h -m1 'BENCH FAIL' "$WORK/$name"/tb/*.log | head -1 | cut -c1-100)
  printf '%-34s caught by %s\n%-34s   %s\n' "$name" "$runs" "" "$first"
done

echo "eco_mutants: $caught of $total hand mutants caught"
[ "$caught" -eq "$total" ]
