#!/bin/bash
# ----------------------------------------------------------------------------
# wires_bad_input.sh
# Wire comparison of the spare base on damaged copies
# ----------------------------------------------------------------------------

# Usage: wires_bad_input.sh RELEASE_DB SPARE_DB ALLOWED_NETS [CLOCK_LEAVES]
# A clock leaf whose wire is gone must fail even when it is listed, and an
# unlisted signal net whose wire is gone must fail too. With CLOCK_LEAVES
# (an ECO's own leaves, which may differ) the damaged leaf is another one.

set -euo pipefail
release_db=${1:?usage: wires_bad_input.sh RELEASE_DB SPARE_DB ALLOWED_NETS}
spare_db=${2:?}
allowed=${3:?}
clock_leaves=${4:-}
clock_options=()
[ -z "$clock_leaves" ] || clock_options=(--clock-allow "$clock_leaves")
work_dir=${WORK_DIR:-build/spares/wires/bad_input}
for file in "$release_db" "$spare_db" "$allowed" $clock_leaves; do
  [ -f "$file" ] || { echo "WIRES BAD INPUT FAIL: $file not found"; exit 1; }
done
rm -rf "$work_dir" && mkdir -p "$work_dir"

# Copies of the spare database, each with one wire removed
cat > "$work_dir/damage.tcl" <<'TCL'
read_db $::env(SPARE_DB)
set net [[ord::get_db_block] findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "net $::env(NET) has no wire"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(OUTPUT_DB)
TCL

clock_net=${CLOCK_NET:-clknet_leaf_3_dsp_clk_regs}
signal_net=${SIGNAL_NET:-u_regs.eco1_read_data_0}
run_case() {
  local name=$1 net=$2 expected=$3 extra=$4
  SPARE_DB=$spare_db NET=$net OUTPUT_DB=$work_dir/$name.odb \
    openroad -no_init -no_splash -exit "$work_dir/damage.tcl" > "$work_dir/$name.damage.log" 2>&1 \
    || { tail -n 5 "$work_dir/$name.damage.log"; echo "WIRES BAD INPUT FAIL: $name copy not written"; exit 1; }
  cp "$allowed" "$work_dir/$name.allowed.txt"
  [ -z "$extra" ] || echo "$extra" >> "$work_dir/$name.allowed.txt"
  if $PYTHON_EXE scripts/compare_wires.py "$release_db" "$work_dir/$name.odb" \
    --allow "$work_dir/$name.allowed.txt" --no-clock-changes "${clock_options[@]}" > "$work_dir/$name.log" 2>&1; then
    echo "WIRES BAD INPUT FAIL: $name passed"
    exit 1
  fi
  grep -q "$expected" "$work_dir/$name.log" \
    || { tail -n 5 "$work_dir/$name.log"; echo "WIRES BAD INPUT FAIL: $name failed without '$expected'"; exit 1; }
  echo "$name: failed as expected ($(grep -m1 "$expected" "$work_dir/$name.log"))"
}

run_case clock_listed "$clock_net" "COMPARE WIRES FAIL: 1 clock nets differ" "$clock_net"
run_case signal_unlisted "$signal_net" "NOT ALLOWED" ""
echo "WIRES BAD INPUT PASS: both damaged copies failed"
