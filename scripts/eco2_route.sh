#!/bin/sh
# ----------------------------------------------------------------------------
# eco2_route.sh
# ECO 2 route rounds with the whole-block router check
# ----------------------------------------------------------------------------

# Usage: scripts/eco2_route.sh INPUT_DB TOUCHED_NETS OUTPUT_DIR
# Needs RELEASE_DB (the start database) and the flow's environment.
set -eu

input_db=$1
touched=$2
output_dir=$3
rounds=${ECO2_ROUTE_ROUNDS:-4}
openroad="openroad -no_init -no_splash -exit"
: "${RELEASE_DB:?RELEASE_DB is not set}"

# Markers of the start database, which the checks discount
baseline=$output_dir/start_check_drc.rpt
mkdir -p "$output_dir"
cat > "$output_dir/start_check_drc.tcl" <<TCL
read_db $RELEASE_DB
set_thread_count $THREADS
drt::check_drc_cmd $baseline 0 0 0 0 start
TCL
$openroad "$output_dir/start_check_drc.tcl" > "$output_dir/start_check_drc.log" 2>&1 && [ -f "$baseline" ] \
  || { tail -n 20 "$output_dir/start_check_drc.log"; echo "router check of the start database failed"; exit 1; }
echo "start database: $(grep -c 'violation type' "$baseline" || true) router check markers"

: > "$output_dir/rerouted_nets.txt"
round=1
while :; do
  round_dir=$output_dir/round_$round
  rm -rf "$round_dir" && mkdir -p "$round_dir"
  ECO_INPUT_DB=$input_db ECO_TOUCHED_NETS=$touched ECO_OUTPUT_DIR=$round_dir \
    $openroad flow/eco_route.tcl > "$round_dir/eco_route.log" 2>&1 \
    || { tail -n 30 "$round_dir/eco_route.log"; echo "ECO 2 route: round $round failed"; exit 1; }
  grep -E '^ECO route: (rerouted|scratch session|attempt|held)' "$round_dir/eco_route.log" | sed "s/^/round $round: /"
  if [ "$round" -eq 1 ]; then
    cat "$round_dir/rerouted_nets.txt" >> "$output_dir/rerouted_nets.txt"
  else
    sed 's/ touched$/ drc/' "$round_dir/rerouted_nets.txt" >> "$output_dir/rerouted_nets.txt"
  fi

  ECO_INPUT_DB=$round_dir/$DESIGN.odb ECO_BASELINE_DRC=$baseline ECO_OUTPUT_DIR=$round_dir/check \
    $openroad flow/eco2_route_check.tcl > "$round_dir/check.log" 2>&1 \
    || { tail -n 30 "$round_dir/check.log"; echo "ECO 2 route: check of round $round failed"; exit 1; }
  grep '^ECO 2 route check' "$round_dir/check.log" | sed "s/^/round $round: /"
  if [ ! -s "$round_dir/check/touched_nets.txt" ]; then
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "ECO 2 route: markers remain after $rounds rounds"
    exit 1
  fi
  input_db=$round_dir/check/$DESIGN.odb
  touched=$round_dir/check/touched_nets.txt
  round=$((round + 1))
done

# A net keeps the cause under which it was first routed
awk '!seen[$1]++' "$output_dir/rerouted_nets.txt" > "$output_dir/rerouted_nets.tmp"
mv "$output_dir/rerouted_nets.tmp" "$output_dir/rerouted_nets.txt"
cp "$round_dir/$DESIGN.odb" "$output_dir/$DESIGN.odb"
echo "ECO 2 route: $round rounds, $(wc -l < "$output_dir/rerouted_nets.txt") nets rerouted"
