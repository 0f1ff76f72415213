#!/bin/bash
# ============================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
flow=build/flow
out=build/signoff/checks
mkdir -p $out
: > $out/summary.txt

# The flow's stage settings come from make signoff.
if [ -z "${FLOW_DIR:-}" ] || [ -z "${LIB_FILES:-}" ]; then
  echo "run through make signoff, which sets the flow's stage settings" >&2
  exit 2
fi

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "$name  pass  $((SECONDS - start)) s" >> $out/summary.txt
  else
    echo "$name  FAIL  $((SECONDS - start)) s" >> $out/summary.txt
  fi
  tail -5 $out/$name.log
}

export NUM_CORES=4
openroad_check="openroad -no_init -no_splash -exit -threads 4"

# ---------------------------------------------------------------- sign-off command
# The command runs alone in the background, the simulations beside it.
# The run's main figures are compared with runs/signoff.csv. The first run,
# or one with SIGNOFF_RECORD set after a change that moves them, writes that
# file instead, to be committed.
# SIGNOFF_RELEASE set adds the release bars (--release), under which
# nothing may be pending.
record=""
if [ ! -f runs/signoff.csv ] || [ -n "${SIGNOFF_RECORD:-}" ]; then
  record="--record"
fi
release=""
if [ -n "${SIGNOFF_RELEASE:-}" ]; then
  release="--release"
fi
signoff run signoff/ime_array.toml --out build/signoff/ime_array -j 8 $record $release > $out/signoff_run.log 2>&1 &
signoff_pid=$!

# ---------------------------------------------------------------- simulations
check scan_shift   scripts/scan_shift_sim.sh $flow/6_final.v $flow/scan_chains.txt &
simulations="$!"
check reset_xcheck scripts/reset_xcheck.sh $flow/6_final.v &
simulations="$simulations $!"
check shift_ir     scripts/shift_ir.sh $flow/6_final.v $flow/6_final.odb $flow/6_final.spef &
simulations="$simulations $!"

# ---------------------------------------------------------------- layout scripts
check cells       env STAGE=6_final $openroad_check scripts/check_cells.tcl
check clock_skew  env STAGE=6_final SPEF=$flow/6_final.spef REPORT=$out/clock_skew.rpt $openroad_check scripts/clock_skew.tcl
check floorplan   env STAGE=6_final $openroad_check scripts/check_floorplan.tcl
check scan_rules  env SCAN_DB=$flow/6_final.odb SCAN_CHAINS=$flow/scan_chains.txt $openroad_check scripts/check_scan.tcl
check spares      env STAGE=6_final $openroad_check scripts/check_spares.tcl
check spare_faults env FLOW_DIR=$flow STAGE=6_final tests/faults/spares.sh

# IR feed points
# make signoff has already brought the power stage up to date, so this only
# regenerates and compares. flow/config.mk overrides an exported NUM_CORES,
# so it is given on the command line.
check power_sources make --no-print-directory NUM_CORES=4 check-power-sources

wait $simulations

# ---------------------------------------------------------------- verdict
# Only SIGNOFF PASS signs the block off.
wait $signoff_pid
verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" $out/signoff_run.log | tail -1)
echo "signoff_run  ${verdict:-no verdict}" >> $out/summary.txt
cat $out/summary.txt
# The verdict line goes on after its first two words ("SIGNOFF PASS
# ime_array: 30 passed; ..."), so only those two are compared.
case "$verdict" in
  "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
  *) exit 1 ;;
esac
if grep -q " FAIL " $out/summary.txt; then
  exit 1
fi
