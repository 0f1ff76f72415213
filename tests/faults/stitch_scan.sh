#!/bin/bash
# ============================================================================
# stitch_scan.sh : scan stitching on the placed database and the scan rules
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

# ---------------------------------------------------------------- stitch
# The stage scripts read and write FLOW_DIR, so the stitch runs in a folder
# of its own beside a link to the global placement and leaves the flow's
# databases alone.
out=build/faults/stitch
mkdir -p $out
if [ ! -f build/flow/3_1_global.odb ]; then
  echo "SCAN CHECK FAIL: build/flow/3_1_global.odb is missing"
  exit 1
fi
ln -sfn ../../flow/3_1_global.odb $out/3_1_global.odb
rm -f $out/3_2_stitch.odb $out/scan_chains.txt

threads=4
FLOW_DIR=$out NUM_CORES=$threads openroad -no_init -no_splash -exit -threads $threads flow/stitch.tcl \
  > $out/stitch.log 2>&1
if [ ! -f $out/3_2_stitch.odb ]; then
  tail -20 $out/stitch.log
  echo "SCAN CHECK FAIL: stitching wrote no database"
  exit 1
fi
grep 'DFT-0914' $out/stitch.log

# ---------------------------------------------------------------- scan rules
SCAN_DB=$out/3_2_stitch.odb SCAN_CHAINS=$out/scan_chains.txt \
  openroad -no_init -no_splash -exit -threads $threads scripts/check_scan.tcl > $out/check_scan.log 2>&1
status=$?
grep -E '^(error|SCAN CHECK)' $out/check_scan.log
if ! grep -q '^SCAN CHECK PASS' $out/check_scan.log; then
  status=1
fi
exit $status
