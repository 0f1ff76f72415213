#!/bin/bash
# ============================================================================
# shift_ir.sh : static IR drop in scan shift from a random fill
# ============================================================================

set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST DATABASE [SPEF]" >&2
  exit 2
fi

fail() {
  echo "SHIFT IR FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
for input in "$@"; do
  [ -s "$input" ] || fail "$input is missing or empty"
done
netlist=$(realpath "$1")
database=$(realpath "$2")
spef=$([ $# -eq 3 ] && realpath "$3" || true)
chains=$(realpath -m "${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}")
bumps=$(realpath -m "${BUMPS:-$(dirname "$database")/bumps.txt}")
out=$(realpath -m "${SHIFT_IR_DIR:-$root/build/shift_ir/$(basename "$database" .odb)}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
threads=${SHIFT_IR_THREADS:-3}
window=${SHIFT_WINDOW:-40}
seed=${SHIFT_SEED:-1}

# ---------------------------------------------------------------- limits
supply=0.63
limit_percent=2.4
macro_mw=0.5

for tool in iverilog vvp openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$chains" ] || fail "chain order $chains is missing or empty"
[ -s "$bumps" ] || fail "bump list $bumps is missing or empty"
mkdir -p "$out/lib"
rm -f "$out"/{shift.vcd,build.log,sim.log,openroad.log,result.txt,VDD.*,VSS.*}
echo "netlist  $netlist"
echo "database $database"
echo "spef     ${spef:-none, placement estimate}"
echo "output   $out"

# ---------------------------------------------------------------- cell models
# The same models as the scan shift simulation: RVT renamed for LVT and
# SLVT, with 20 ps on flop and latch outputs against zero-delay races.
cells=$platform/verilog/stdcell
cat "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v \
  | sed -E -e 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' > "$out/cells_R.v"
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"
sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' "$out/cells_R.v" > "$out/cells_SL.v"

# ---------------------------------------------------------------- scan flops
awk '
  /^#/ || NF < 5 || $3 != "scan" { next }
  { name = $5; gsub(/\\/, "", name); flop[count++] = name }
  END {
    printf "localparam int FLOPS = %d;\n\nlogic [FLOPS-1:0] fill;\n\n", count
    printf "task force_flops();\n"
    for (k = 0; k < count; k++) printf "  force dut.\\%s .SI = fill[%d];\n", flop[k], k
    printf "endtask\n\ntask release_flops();\n"
    for (k = 0; k < count; k++) printf "  release dut.\\%s .SI;\n", flop[k]
    printf "endtask\n\ntask automatic sample_flops(output logic [FLOPS-1:0] qn);\n"
    for (k = 0; k < count; k++) printf "  qn[%d] = dut.\\%s .QN;\n", k, flop[k]
    printf "endtask\n"
  }' "$chains" > "$out/shift_flops.svh"
flops=$(awk '/localparam int FLOPS/ { sub(";", "", $5); print $5 }' "$out/shift_flops.svh")
[ "${flops:-0}" -gt 0 ] || fail "no scan flop in $chains"

# ---------------------------------------------------------------- simulation
echo "simulating $flops scan flops, $window shift cycles in the window"
timeout 600 iverilog -g2012 -o "$out/shift.vvp" -s shift_activity_tb -I "$out" \
  "$root/tb/shift_activity_tb.sv" "$netlist" "$out/cells_L.v" "$out/cells_SL.v" \
  "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram7_256x32.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "simulation build"; }
timeout 600 vvp -n "$out/shift.vvp" +seed=$seed +window=$window +vcd="$out/shift.vcd" \
  > "$out/sim.log" 2>&1
grep -v "^VCD info\|\$finish" "$out/sim.log" | tail -8
grep -q "^SHIFT ACTIVITY DONE" "$out/sim.log" || fail "simulation did not finish"

read -r fill_errors < <(awk '/^fill:/ { print $5 }' "$out/sim.log")
read -r unknown < <(awk '/^flops:/ { print $5 }' "$out/sim.log")
read -r toggle_rate < <(awk '/^toggles:/ { print $2 }' "$out/sim.log")
read -r edges < <(awk '/^edges:/ { print $2, $3, $4, $5, $9 }' "$out/sim.log")
[ "$fill_errors" = 0 ] || fail "$fill_errors scan flops missed the random fill"
[ "$unknown" = 0 ] || fail "$unknown unknown flop samples in the window"
[ "$edges" = "$window $window $window $window 0" ] \
  || fail "group clock edges and shift enable drops are '$edges', expected $window each and 0"
awk -v rate="$toggle_rate" 'BEGIN { exit !(rate > 0.45 && rate < 0.55) }' \
  || fail "flops toggle $toggle_rate a shift cycle, not a random fill"
[ -s "$out/shift.vcd" ] || fail "no activity dump"
echo "activity dump $(du -h "$out/shift.vcd" | cut -f1)"

# The analysis counts a change to or from x as half a transition, so pins
# must switch between known values only.
python3 - "$out/shift.vcd" << 'EOF' || fail "activity dump"
import re
import sys

internal = re.compile(r"^(int_|adacond|delayed_|xcr_|notifier)|__bar$")
depth = 0
pins = set()
with open(sys.argv[1]) as dump:
    for line in dump:
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var"):
            fields = line.split()
            if depth == 2 or (depth == 3 and not internal.search(fields[4])):
                pins.add(fields[3])
        elif line.startswith("$enddefinitions"):
            break
    stamps = known = unknown = 0
    for line in dump:
        if line[0] == "#":
            stamps += 1
        elif stamps > 1 and line[0] in "01xzXZ" and line[1:].strip() in pins:
            if line[0] in "01":
                known += 1
            else:
                unknown += 1
print(f"activity dump {known} pin changes, {unknown} to or from x")
sys.exit(known == 0 or unknown > 0.001 * known)
EOF

# ---------------------------------------------------------------- SRAM views
# Run-time copies of the macro views with no internal power and a leakage
# of exactly 0.5 mW, so each idle macro counts 0.5 mW in place of its own.
macro_libs=""
for macro in fakeram_256x64 fakeram7_256x32; do
  awk -v leakage=$(awk -v mw=$macro_mw 'BEGIN { printf "%.3f", mw * 1000 }') '
    /leakage_power_unit/ && !/"1uW"/ { bad = 1 }
    /(rise|fall)_power *\(/ { in_power = 1 }
    in_power && /^ *values/ { gsub(/[0-9]+\.[0-9]+/, "0.000") }
    in_power && /}/ { in_power = 0 }
    /^ *cell_leakage_power/ { sub(/:.*/, ": " leakage ";"); leakage_set++ }
    { print }
    END { if (bad || leakage_set != 1) exit 1 }' \
    "$platform/lib/NLDM/$macro.lib" > "$out/lib/$macro.lib" || fail "cannot rewrite the $macro view"
  macro_libs="$macro_libs $out/lib/$macro.lib"
done

# ---------------------------------------------------------------- analysis
lib_files=""
for vt in LVT SLVT; do
  for kind in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz; do
    lib_files="$lib_files $platform/lib/NLDM/asap7sc7p5t_${kind/\%/$vt}"
  done
done

echo "openroad scripts/shift_ir.tcl"
env PLATFORM_DIR="$platform" SHIFT_IR_DIR="$out" DATABASE="$database" SPEF="$spef" \
  BUMPS="$bumps" SUPPLY=$supply SHIFT_SDC="$root/constraints/shift.sdc" \
  LIB_FILES="$lib_files" DRIVER_LIB="$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  MACRO_LIBS="$macro_libs" \
  timeout 1200 openroad -no_init -no_splash -exit -threads $threads "$root/scripts/shift_ir.tcl" \
  > "$out/openroad.log" 2>&1
status=$?
grep -E "^(\[ERROR|Annotated|vcd |unannotated|Error)" "$out/openroad.log"
[ $status -eq 0 ] || { tail -20 "$out/openroad.log"; fail "openroad exited with $status"; }

# ---------------------------------------------------------------- results
python3 - "$out/openroad.log" $supply $limit_percent $macro_mw << 'EOF' | tee "$out/result.txt"
import csv
import os
import re
import sys

log, supply, limit, macro_mw = sys.argv[1], *map(float, sys.argv[2:])
text = open(log).read()

def fail(message):
    print(f"SHIFT IR FAIL: {message}")
    sys.exit(1)

def value(pattern, kind=float):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"expected one line matching '{pattern}' in the log, found {len(found)}")
    return kind(found[0])

# activity annotation
annotated = value(r"^vcd\s+(\d+)$", int)
unannotated = value(r"^unannotated\s+(\d+)$", int)
coverage = annotated / max(annotated + unannotated, 1)
print(f"annotation    {annotated} pins from the dump, {unannotated} without ({100 * coverage:.2f}% covered)")
if coverage < 0.999:
    fail(f"only {100 * coverage:.2f}% of the pins have dumped activity, so the netlist and the database differ")
clock_warnings = re.findall(r"^\[WARNING STA-145[23]\] (.*)$", text, re.M)
if clock_warnings:
    fail(f"the dump does not match the shift clocks: {clock_warnings[0]}")

# power
internal, switching, leakage, total = value(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$", lambda row: map(float, row))
print(f"shift power   {1e3 * total:.2f} mW ({1e3 * internal:.2f} internal, {1e3 * switching:.2f} switching, {1e3 * leakage:.2f} leakage)")
if internal + switching <= 0:
    fail("no switching power, so no activity reached the analysis")
count = value(r"^macros (\d+)$", int)
number = r"[0-9.]+e[-+]\d+"
macros = re.findall(rf"^\s+{number}\s+{number}\s+{number}\s+({number})\s+(\S+)$", text, re.M)
if count == 0 or len(macros) != count:
    fail(f"power of {len(macros)} SRAM macros reported, {count} placed")
for power, name in macros:
    power = 1e3 * float(power)
    print(f"macro         {power:.3f} mW  {name}")
    if abs(power - macro_mw) > 0.01 * macro_mw:
        fail(f"{name} draws {power:.3f} mW, not {macro_mw} mW")

# drop per rail
reports = re.findall(r"Net\s+:\s+(\S+)\s*\n.*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V", text, re.S)
drops = {net: (float(power), float(drop)) for net, power, drop in reports}
if sorted(drops) != ["VDD", "VSS"]:
    fail(f"expected IR reports for VDD and VSS, found {sorted(drops) or 'none'}")
print(f"limit         {limit:.2f}% at 1.0 times the shift load ({10 * limit * supply:.2f} mV), "
      f"{1.25 * limit:.2f}% at 1.25 times")
status = 0
for net in ("VDD", "VSS"):
    power, drop = drops[net]
    if abs(power - total) > 0.02 * total:
        fail(f"{net} analysis carries {1e3 * power:.2f} mW, not the {1e3 * total:.2f} mW of the power report")
    if drop <= 0:
        fail(f"{net} shows no drop")

    # worst cell, from the instance voltages
    with open(os.path.join(os.path.dirname(os.path.abspath(log)), f"{net}.voltage.csv")) as stream:
        rows = list(csv.reader(stream))[1:]
    if not rows:
        fail(f"no instance voltages for {net}")
    sign = -1 if net == "VDD" else 1
    worst = max(rows, key=lambda row: sign * float(row[5]))
    percent = 100 * drop / supply
    print(f"{net:13s} {1e3 * drop:.2f} mV  {percent:.3f}%  ({1.25 * percent:.3f}% at 1.25 times), "
          f"worst cell {worst[0]} at {float(worst[3]):.1f} {float(worst[4]):.1f} um")
    if percent > limit:
        status = 1
print("SHIFT IR PASS" if status == 0 else "SHIFT IR FAIL: drop over the limit")
sys.exit(status)
EOF
status=$?
grep -q "^SHIFT IR \(PASS\|FAIL\)" "$out/result.txt" || fail "results could not be read"
exit $status
