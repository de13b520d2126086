#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the testbench locally with Verilator
# ----------------------------------------------------------------------------

# Run from the repository root, as tb/run.sh [run ...]
set -e

WORK=${WORK:-build/tb}
PERIOD_NS=${PERIOD_NS:-0.941}
THREADS=${THREADS:-3}

# Build, with the local clock gate model
mkdir -p "$WORK"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j "$THREADS" --Mdir "$WORK/obj" --top-module stallion_eq_tb \
  rtl/*.sv rtl/macro/fakeregfile_64x64.sv tb/cells/*.sv tb/stallion_eq_tb.sv \
  > "$WORK/build.log" 2>&1 || { tail -40 "$WORK/build.log"; exit 1; }

# Runs, each with the dsp_clk period appended last
if [ $# -eq 0 ]; then
  set -- workload golden "swap +seed=1" "swap +seed=2 +tap_period_ns=1.993 +reg_period_ns=10.07" \
    registers reset_alone reset_swap reset_pairs scan counters
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr ' +=' '_..')
  start=$(date +%s.%N)
  "$WORK/obj/Vstallion_eq_tb" +test=$run +period_ns="$PERIOD_NS" > "$WORK/$name.log" 2>&1 || true
  finish=$(date +%s.%N)
  last=$(grep -v '^- ' "$WORK/$name.log" | tail -1)
  figures=$(grep '^FIGURE' "$WORK/$name.log" | tr '\n' ' ')
  printf '%-26s %6.2f s  %-10s %s\n' "$(echo "$run" | cut -c1-26)" \
    "$(echo "$finish - $start" | bc)" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$WORK/$name.log"; then
    status=1
  fi
done
exit $status
