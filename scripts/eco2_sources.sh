#!/bin/sh
# ----------------------------------------------------------------------------
# eco2_sources.sh
# Sources with ECO 1's and ECO 2's patches
# ----------------------------------------------------------------------------

# Usage, from the repository root: scripts/eco2_sources.sh COPY_DIR [PATCH_DIR]
set -eu

copy=$1
patches=${2:-eco/eco2}

scripts/eco_sources.sh eco/eco1 "$copy"

# ECO 2 goes on top of ECO 1, with the same exact-apply rule
for patch_file in "$patches"/*.patch; do
  [ -f "$patch_file" ] || { echo "eco2_sources: no patch in $patches"; exit 1; }
  if ! patch -p1 -d "$copy" --batch --forward --fuzz=0 --no-backup-if-mismatch \
      --reject-file=- < "$patch_file" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "eco2_sources: $patch_file does not apply"
    exit 1
  fi
  cat "$copy/patch.log"
done
echo "eco2_sources: $copy holds the sources with ECO 1's and $(ls "$patches"/*.patch | wc -l) ECO 2 patches applied"
