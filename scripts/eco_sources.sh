#!/bin/sh
# ----------------------------------------------------------------------------
# eco_sources.sh
# Patched copy of the sources for one ECO
# ----------------------------------------------------------------------------

# Usage, from the repository root: scripts/eco_sources.sh ECO_DIR COPY_DIR
set -eu

patches=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb model constraints design.json "$copy"/

# Every patch must apply exactly, without fuzz or offset guessing
for patch_file in "$patches"/*.patch; do
  [ -f "$patch_file" ] || { echo "eco_sources: no patch in $patches"; exit 1; }
  if ! patch -p1 -d "$copy" --batch --forward --fuzz=0 --no-backup-if-mismatch \
      --reject-file=- < "$patch_file" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "eco_sources: $patch_file does not apply"
    exit 1
  fi
  cat "$copy/patch.log"
done

# Paths in the copy are read from the repository root
python3 - "$copy" <<'PYTHON'
import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def moved(path):
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

for sdc in (copy / "constraints").glob("*.sdc"):
    text = sdc.read_text()
    relocated = text.replace("source constraints/", f"source {copy}/constraints/")
    sdc.write_text(relocated)
PYTHON
echo "eco_sources: $copy holds the sources with $(ls "$patches"/*.patch | wc -l) patches applied"
