#!/bin/bash
# ============================================================================
# scan_unknowns.sh : list flops capturing an unknown in scan shift
# ============================================================================

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAINS [PLUSARGS...]" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_SIM_DIR:-$root/build/scan/unknowns/$(basename "$netlist" .v)}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# ---------------------------------------------------------------- cell models
# Same models and flop output delay as scan_shift_sim.sh, so the counts match.
cat "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v \
  | sed -E -e 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' > "$out/cells_R.v"
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"
sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' "$out/cells_R.v" > "$out/cells_SL.v"

# ---------------------------------------------------------------- chain probes
awk '
  BEGIN { chains = 0; flops = 0 }
  /^#/ || NF < 5 { next }
  {
    chain = $1; kind = $3; name = $5
    gsub(/\\/, "", name)
    if (chain + 1 > chains) chains = chain + 1
    if (kind == "lockup") { lockups[chain]++; next }
    if (!(chain in length_of)) first[chain] = flops
    length_of[chain]++
    probe[flops] = name
    flops++
  }
  END {
    longest = 0
    for (c = 0; c < chains; c++) if (length_of[c] > longest) longest = length_of[c]
    printf "localparam int CHAINS = %d;\n", chains
    printf "localparam int FLOPS = %d;\n", flops
    printf "localparam int MAX_LENGTH = %d;\n\n", longest
    for (f = 0; f < 3; f++) {
      split("chain_length chain_first chain_lockups", names)
      printf "function automatic int %s(input int chain);\n  case (chain)\n", names[f + 1]
      for (c = 0; c < chains; c++) {
        value = (f == 0) ? length_of[c] : (f == 1) ? first[c] : lockups[c] + 0
        printf "    %d: return %d;\n", c, value
      }
      printf "    default: return 0;\n  endcase\nendfunction\n\n"
    }
    printf "task automatic sample_flops(output logic [FLOPS-1:0] qn, output logic [FLOPS-1:0] d, output logic [FLOPS-1:0] clk);\n"
    for (k = 0; k < flops; k++) {
      printf "  qn[%d] = dut.\\%s .QN;\n", k, probe[k]
      printf "  d[%d] = dut.\\%s .D;\n", k, probe[k]
      printf "  clk[%d] = dut.\\%s .CLK;\n", k, probe[k]
    }
    printf "endtask\n"
  }' "$chains" > "$out/scan_chains.svh"
sed '/^task automatic sample_flops/,$d' "$out/scan_chains.svh" > "$out/scan_unknowns.svh"

# ---------------------------------------------------------------- build and run
iverilog -g2012 -o "$out/scan_unknowns.vvp" -s scan_shift_tb -s scan_unknowns -I "$out" \
  "$root/tb/scan_shift_tb.sv" "$root/scripts/scan_unknowns.sv" "$netlist" "$out/cells_L.v" "$out/cells_SL.v" \
  "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram7_256x32.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN UNKNOWNS FAIL: build"; exit 1; }

vvp -n "$out/scan_unknowns.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -E "^(capture:|probe capture|SCAN)" "$out/run.log" || true
grep "^unexplained" "$out/run.log" | head -5 || true

# ---------------------------------------------------------------- listing
# unknowns.txt has one line a flop, groups.txt one line a register and cause.
awk '
  FNR == NR {
    if ($0 ~ /^#/ || NF < 5 || $3 == "lockup") next
    name = $5
    gsub(/\\/, "", name)
    instance[flops++] = name
    next
  }
  $1 == "unknown" { print $2, $3, $4, $6, instance[$5] }
' "$chains" "$out/run.log" > "$out/unknowns.txt"
awk '{ register = $5; sub(/\$.*/, "", register); sub(/\[[0-9]+\]$/, "", register); print register, $4 }' "$out/unknowns.txt" \
  | sort | uniq -c | awk '{ printf "%-64s %-6s %5d\n", $2, $3, $1 }' > "$out/groups.txt"

# ---------------------------------------------------------------- verdict
counted=$(sed -nE 's/^capture: .* ([0-9]+) unknown, .*/\1/p' "$out/run.log")
listed=$(wc -l < "$out/unknowns.txt")
for cause in clock data; do
  printf "%-6s %5d\n" "$cause" "$(awk -v cause=$cause '$4 == cause' "$out/unknowns.txt" | wc -l)"
done
if [ -z "$counted" ]; then
  echo "SCAN UNKNOWNS FAIL: no capture line in $out/run.log"
  exit 1
fi
if [ "$listed" -ne "$counted" ] || ! grep -q "^SCAN UNKNOWNS PASS" "$out/run.log"; then
  echo "SCAN UNKNOWNS FAIL: $listed flops listed, the testbench counted $counted unknown"
  exit 1
fi
echo "SCAN UNKNOWNS PASS: $listed flops in $out/unknowns.txt"
