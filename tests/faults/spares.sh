#!/bin/bash
# ============================================================================
# spares.sh : spare cell check, as built and damaged
# ============================================================================
# FLOW_DIR and STAGE name the database (default build/flow, 3_place). The
# check must pass on it and fail on a copy with one spare resized and on
# one with a spare moved.

set -uo pipefail
cd "$(dirname "$0")/../.."

flow=${FLOW_DIR:-build/flow}
stage=${STAGE:-3_place}
out=$flow/faults/spares
threads=4
mkdir -p $out
for file in $flow/$stage.odb $flow/spares.txt; do
  if [ ! -f $file ]; then
    echo "SPARES CHECK FAIL: $file is missing"
    exit 1
  fi
done

check() {
  ODB=$1 SPARES=$flow/spares.txt openroad -no_init -no_splash -exit -threads $threads \
    scripts/check_spares.tcl > $2 2>&1
}

# ---------------------------------------------------------------- as built
check $flow/$stage.odb $out/as_built.log
status=$?
grep '^SPARES' $out/as_built.log
if [ $status -ne 0 ] || ! grep -q '^SPARES CHECK PASS' $out/as_built.log; then
  echo "spares: the check fails on $stage as built"
  exit 1
fi

# ---------------------------------------------------------------- damaged
# damage, and the failure that the check must report
faults=(
  "resize spare_00_nand_0 is NAND2x2_ASAP7_75t_L, listed as NAND2x1_ASAP7_75t_L"
  "move   spare_00_inv_0 is at"
)
caught=0
missed=0
for fault in "${faults[@]}"; do
  read -r damage says <<< "$fault"
  ODB=$flow/$stage.odb DAMAGE=$damage OUT=$out/$damage.odb \
    openroad -no_init -no_splash -exit tests/faults/spare_damage.tcl > $out/$damage.damage.log 2>&1
  if [ ! -f $out/$damage.odb ]; then
    tail -5 $out/$damage.damage.log
    echo "fault $damage was not planted"
    missed=$((missed + 1))
    continue
  fi
  grep '^damage' $out/$damage.damage.log
  check $out/$damage.odb $out/$damage.log
  status=$?
  if [ $status -ne 0 ] && grep -qF "SPARES FAIL $says" $out/$damage.log; then
    echo "fault $damage caught:"
    grep '^SPARES' $out/$damage.log | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "fault $damage was not caught, exit $status"
    missed=$((missed + 1))
  fi
  rm -f $out/$damage.odb
done

echo "faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
