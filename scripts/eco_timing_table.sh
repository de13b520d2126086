#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_timing_table.sh
# Worst slack per clock and mode before and after an ECO
# ----------------------------------------------------------------------------

# Usage: eco_timing_table.sh BEFORE_DIR BEFORE_SDC_DIR AFTER_DIR AFTER_SDC_DIR WORK_DIR
# Each DIR holds a final database and its SPEF files. EXTRA_CROSSING names a
# crossing that only the ECO's database has (out_mute_crossing).
set -u -o pipefail

openroad_command=${OPENROAD:-openroad -no_init -no_splash -exit}
work=$5
rm -rf "$work"
mkdir -p "$work"

# One session per database, mode and corner, side by side
pids=()
for side in before after; do
  if [ $side = before ]; then dir=$1; sdc_dir=$2; else dir=$3; sdc_dir=$4; fi
  for mode in func shift; do
    for corner in slow fast; do
      DB=$dir/$DESIGN.odb SPEF=$dir/${DESIGN}_$corner.spef MODE=$mode CORNER=$corner SDC_DIR=$sdc_dir \
        OUTPUT=$work/${side}_${mode}_$corner.txt THREADS=2 \
        $openroad_command scripts/slack_by_group.tcl > "$work/${side}_${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  echo "ECO TIMING TABLE FAIL: a session failed, see $work"
  exit 1
fi

# Setup at SS and hold at FF, in ps
printf '%-6s %-17s %-6s %8s %8s %8s\n' mode clock check before after change
for mode in func shift; do
  for clock in dsp_clk tap_clk reg_clk tap_busy_crossing ${EXTRA_CROSSING:-}; do
    for corner in slow fast; do
      check=$([ $corner = slow ] && echo setup || echo hold)
      before=$(awk -v c=$clock '$3 == c {print $4}' "$work/before_${mode}_$corner.txt")
      after=$(awk -v c=$clock '$3 == c {print $4}' "$work/after_${mode}_$corner.txt")
      if [ $clock = tap_busy_crossing ] || [ $clock = "${EXTRA_CROSSING:-}" ]; then
        [ $corner = slow ] || continue
        before=${before:-none}
      fi
      if [ -z "$before" ] || [ -z "$after" ]; then
        echo "ECO TIMING TABLE FAIL: no $check figure for $clock in mode $mode"
        exit 1
      fi
      change=$(awk -v b="$before" -v a="$after" 'BEGIN { if (b == "none" || a == "none") print "new"; else printf "%+.1f", a - b }')
      printf '%-6s %-17s %-6s %8s %8s %8s\n' $mode $clock $check "$before" "$after" "$change"
    done
  done
done
crossing=$(awk '$3 == "tap_busy_crossing" {printf "%.1f", 941.0 - $4}' "$work/after_func_slow.txt")
echo "tap busy crossing delay at SS: $crossing ps of the 941.0 ps bound"
if [ -n "${EXTRA_CROSSING:-}" ]; then
  crossing=$(awk -v c="$EXTRA_CROSSING" '$3 == c {printf "%.1f", 941.0 - $4}' "$work/after_func_slow.txt")
  [ -n "$crossing" ] || { echo "ECO TIMING TABLE FAIL: no $EXTRA_CROSSING figure"; exit 1; }
  echo "$EXTRA_CROSSING delay at SS: $crossing ps of the 941.0 ps bound"
fi
