#!/bin/bash
# ============================================================================
# spares.sh : spare cell check, as built and damaged
# ============================================================================
# FLOW_DIR and STAGE name the database (default build/flow, 3_place). The
# check must pass on it and fail on a copy with one spare resized and on
# one with a spare moved. A copy with a spare inverter pair spliced into a
# net must fail against the stage's manifest, pass against the manifest
# that marks the pair used, and fail again when a used line names another
# master.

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
  ODB=$1 SPARES=${3:-$flow/spares.txt} openroad -no_init -no_splash -exit -threads $threads \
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

# ---------------------------------------------------------------- metal change
ODB=$flow/$stage.odb SPARES=$flow/spares.txt OUT=$out/splice.odb OUT_SPARES=$out/splice.txt \
  openroad -no_init -no_splash -exit tests/faults/spare_splice.tcl > $out/splice.log 2>&1
if [ ! -f $out/splice.odb ] || [ ! -f $out/splice.txt ]; then
  tail -5 $out/splice.log
  echo "the splice was not made"
  missed=$((missed + 1))
else
  grep '^splice' $out/splice.log
  island=$(sed -n 's/^splice: spare_\([0-9]*\)_inv_0 .*/spare_\1/p' $out/splice.log)
  sed "/ used\$/s/ ${island}_inv_1 INVx2_ASAP7_75t_L / ${island}_inv_1 INVx4_ASAP7_75t_L /" \
    $out/splice.txt > $out/splice_master.txt

  # manifest, the verdict it must give, and the line that shows it
  cases=(
    "$flow/spares.txt       fail SPARES FAIL ${island}_inv_0/A is not on its island's tie low"
    "$out/splice.txt        pass SPARES CHECK PASS"
    "$out/splice_master.txt fail SPARES FAIL ${island}_inv_1 is INVx2_ASAP7_75t_L, listed as INVx4_ASAP7_75t_L"
  )
  for item in "${cases[@]}"; do
    read -r manifest verdict says <<< "$item"
    log=$out/splice_on_$(basename $manifest .txt).log
    check $out/splice.odb $log $manifest
    status=$?
    if [ $verdict = pass ] && [ $status -eq 0 ] && grep -qF "$says" $log; then
      echo "splice passes against $(basename $manifest):"
    elif [ $verdict = fail ] && [ $status -ne 0 ] && grep -qF "$says" $log; then
      echo "splice caught against $(basename $manifest):"
      caught=$((caught + 1))
    else
      echo "splice against $(basename $manifest) does not $verdict with \"$says\", exit $status"
      missed=$((missed + 1))
    fi
    grep '^SPARES' $log | sed 's/^/  /'
  done
  rm -f $out/splice.odb
fi

echo "faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
