#!/bin/bash
# ----------------------------------------------------------------------------
# timing.sh
# Extracted timing of every mode and corner
# ----------------------------------------------------------------------------

set -u
openroad_command=${OPENROAD:-openroad -no_init -no_splash -exit}

rm -rf "$TIMING_DIR"
mkdir -p "$TIMING_DIR"

# ============================================================================
# One session each, side by side
# ============================================================================

pids=()
for mode in $TIMING_MODES; do
  for corner in $VIEW_CORNERS; do
    MODE=$mode CORNER=$corner SPEF=$FINAL_DIR/${DESIGN}_$corner.spef DB=$FINAL_DIR/$DESIGN.odb \
      THREADS=$TIMING_THREADS $openroad_command flow/sta.tcl > "$TIMING_DIR/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# ============================================================================
# Summary
# ============================================================================

expected=0
for mode in $TIMING_MODES; do
  for corner in $VIEW_CORNERS; do
    expected=$((expected + 1))
    if ! grep -h "^Timing $mode $corner:" "$TIMING_DIR/${mode}_$corner.log"; then
      echo "Timing $mode $corner: no result, see $TIMING_DIR/${mode}_$corner.log"
      status=1
    fi
  done
done
cat "$TIMING_DIR"/*.txt > "$TIMING_DIR/summary.txt"
if [ "$(wc -l < "$TIMING_DIR/summary.txt")" -ne "$expected" ]; then
  echo "Timing: $(wc -l < "$TIMING_DIR/summary.txt") of $expected sessions reported"
  status=1
fi
exit $status
