#!/bin/bash
# ============================================================================
# handoff.sh : gather the hand-off views and write their manifest
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# The flow's folders come from make handoff.
if [ -z "${FLOW_DIR:-}" ] || [ -z "${HANDOFF_DIR:-}" ]; then
  echo "run through make handoff, which sets FLOW_DIR and HANDOFF_DIR" >&2
  exit 2
fi
flow=$FLOW_DIR
out=$HANDOFF_DIR

# ---------------------------------------------------------------- views
rm -rf "$out"
mkdir -p "$out"
cp "$flow/6_final.gds"  "$out/ime_array.gds"
cp "$flow/views/ime_array.lef" "$out/ime_array.lef"
for corner in slow typical fast; do
  cp "$flow/views/ime_array_$corner.lib" "$out/ime_array_$corner.lib"
done
cp "$flow/6_final.v" "$out/ime_array.v"
cp "$flow/views/ime_array_physical.v" "$out/ime_array_physical.v"
cp "$flow/6_final.spef" "$out/ime_array.spef"
for mode in func shift capture; do
  cp "$flow/views/ime_array_$mode.sdc" "$out/ime_array_$mode.sdc"
done
cp "$flow/scan_chains.txt" "$out/ime_array_scan_chains.txt"

# ---------------------------------------------------------------- manifest
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit-dirty"
fi

{
  printf "%-8s %s\n" design ime_array
  printf "%-8s %s\n" run    "${RUN:-unnamed}"
  printf "%-8s %s\n" commit "$commit"
  echo
  printf "%-28s %12s  %s\n" file bytes sha256
  for path in "$out"/*; do
    file=$(basename "$path")
    [ "$file" = manifest.txt ] && continue
    printf "%-28s %12d  %s\n" "$file" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)"
  done
} > "$out/manifest.txt"

echo "hand-off set in $out"
cat "$out/manifest.txt"
