#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unreadable_kit.sh
# Stack scripts must fail on a kit they cannot read
# ----------------------------------------------------------------------------

set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 KIT_DIR WORK_DIR" >&2
  exit 2
fi
kit=$1
work=$2
scripts=$(cd "$(dirname "$0")/../../../scripts" && pwd)
python=${PYTHON:-python3}

rm -rf "$work" && mkdir -p "$work"
files=(lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl fastroute.tcl rcx_patterns.rules
       lib/NLDM/fakeregfile_64x64.lib KLayout/asap7.lyt KLayout/asap7.lyp)

# Copies of the kit's stack files, each with one fault
copy_kit() {
  for file in "${files[@]}"; do
    mkdir -p "$1/$(dirname "$file")"
    cp "$kit/$file" "$1/$file" || exit 1
  done
}
copy_kit "$work/kit_ok"
copy_kit "$work/kit_no_lef" && rm "$work/kit_no_lef/lef/asap7_tech_1x_201209.lef"
copy_kit "$work/kit_cut_lef" && head -n 200 "$kit/lef/asap7_tech_1x_201209.lef" > "$work/kit_cut_lef/lef/asap7_tech_1x_201209.lef"
copy_kit "$work/kit_binary" && printf 'VERSION \377\376 ;\n' > "$work/kit_binary/setRC.tcl"

# The copy itself must pass, so that each failure below comes from its fault
if ! "$python" "$scripts/setup_stack.py" --kit "$work/kit_ok" --out "$work/out_ok" > "$work/kit_ok.log" 2>&1 ||
   ! "$python" "$scripts/compare_stack.py" --kit "$work/kit_ok" --derived "$work/out_ok" >> "$work/kit_ok.log" 2>&1; then
  tail -n 20 "$work/kit_ok.log"
  echo "the unchanged kit copy did not pass"
  exit 1
fi
echo "kit_ok: set-up and comparison pass"

failed=0
# name, kit folder, text that the set-up must print
cases=("kit_missing|$work/no_kit|cannot read the kit: $work/no_kit is not a folder"
       "kit_no_lef|$work/kit_no_lef|cannot read the kit: $work/kit_no_lef/lef/asap7_tech_1x_201209.lef is missing"
       "kit_cut_lef|$work/kit_cut_lef|LEF block LAYER M3 has no END"
       "kit_binary|$work/kit_binary|cannot read the kit file $work/kit_binary/setRC.tcl")
for entry in "${cases[@]}"; do
  IFS='|' read -r name folder text <<< "$entry"
  if "$python" "$scripts/setup_stack.py" --kit "$folder" --out "$work/out_$name" > "$work/$name.log" 2>&1; then
    echo "$name: setup_stack.py passed"
    failed=1
  elif ! grep -qF "$text" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "$name: setup_stack.py failed, but without '$text'"
    failed=1
  else
    echo "$name: setup_stack.py failed as expected: $(head -n 1 "$work/$name.log")"
  fi

  # The comparison reads the faulty kit against the good derived views
  if "$python" "$scripts/compare_stack.py" --kit "$folder" --derived "$work/out_ok" > "$work/${name}_compare.log" 2>&1; then
    echo "$name: compare_stack.py passed"
    failed=1
  elif ! grep -q "STACK COMPARE FAIL" "$work/${name}_compare.log"; then
    tail -n 5 "$work/${name}_compare.log"
    echo "$name: compare_stack.py failed without its verdict"
    failed=1
  else
    echo "$name: compare_stack.py failed as expected: $(grep -m 1 -E 'FAIL|cannot' "$work/${name}_compare.log" | sed 's/^ *//')"
  fi
done

if [ $failed -ne 0 ]; then
  echo "UNREADABLE KIT FAIL"
  exit 1
fi
echo "UNREADABLE KIT PASS: both scripts fail on every faulty kit"
