#!/bin/bash
# ============================================================================
# fault_handoff.sh : damaged copies of the hand-off set
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: FLOW_DIR=folder scripts/fault_handoff.sh hand-off-folder output-folder" >&2
  exit 2
fi
good=$(realpath "$1")
out=$(realpath -m "$2")
caught=0
missed=0

# ---------------------------------------------------------------- faults
# a pin left out of the abstract, an input turned into an output in the SS
# model, one buffer of the netlist one size up, and the core_clk period
# written in ns
damage() {
  case $1 in
    lef_pin)           sed '/^  PIN out_valid$/,/^  END out_valid$/d' ;;
    liberty_direction) sed '/pin("in_valid")/,/direction/ s/direction : input;/direction : output;/' ;;
    netlist_cell)      sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx3_ASAP7_75t_L /' ;;
    sdc_unit)          sed '/^create_clock -name core_clk / s/-period 943\.0*/-period 0.943000/' ;;
  esac
}

# fault name, damaged file, check line that must fail
faults=(
  "lef_pin           ime_array.lef       lef pins"
  "liberty_direction ime_array_slow.lib  liberty slow directions"
  "netlist_cell      ime_array.v         ime_array.v cells"
  "sdc_unit          ime_array_func.sdc  sdc func clocks"
)

for fault in "${faults[@]}"; do
  read -r name file item <<< "$fault"
  copy=$out/$name

  # Hard links share the large files. The damaged file is written anew, so
  # the good set is never touched.
  rm -rf "$copy"
  mkdir -p "$out"
  cp -al "$good" "$copy"
  rm "$copy/$file"
  damage $name < "$good/$file" > "$copy/$file"
  if cmp -s "$good/$file" "$copy/$file"; then
    echo "fault $name was not planted"
    missed=$((missed + 1))
    continue
  fi
  echo "fault $name: $(diff "$good/$file" "$copy/$file" | grep '^[<>]' | head -2 | tr -s ' ' | paste -sd ' ')"

  make --no-print-directory check-handoff HANDOFF="$copy" CHECK_CORNERS=slow CHECK_MODES=func LOGS="$copy.logs" \
    > "$copy.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^HANDOFF FAIL $item " "$copy.log"; then
    echo "fault $name caught:"
    grep "^HANDOFF FAIL\|^HANDOFF CHECK" "$copy.log" | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "fault $name was not caught, exit $status"
    missed=$((missed + 1))
  fi
done

echo "faults: $caught passed, $missed failed"
[ $missed -eq 0 ]
