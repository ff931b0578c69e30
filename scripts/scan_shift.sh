#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/sge_tile/final.v}
chains=${2:-build/sge_tile/reports/scan.chains.rpt}
out=build/scan_shift
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain report $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The kit ships Verilog models of the RVT cells only. The flavours share their function and pins,
# so a copy of the netlist names the RVT cells.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"

# chain lengths from the stitching report
lengths=()
while read -r chain flops _; do
  lengths+=("+length$chain=$flops")
done < <(awk '$1 ~ /^[0-9]+$/ {print $1, $2}' "$chains")
[ "${#lengths[@]}" -eq 4 ] || fail "expected 4 chains in $chains, found ${#lengths[@]}"

# compile
# the kit's models carry timing paths that icarus does not support, and are read without them
if ! iverilog -g2012 -o "$out/scan_shift_tb.vvp" -s scan_shift_tb "$out/netlist.v" \
    "$models"/asap7sc7p5t_*_RVT_TT_*.v tests/scan_shift/scan_shift_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" || true
  fail "icarus could not compile the netlist, see $out/compile.log"
fi

# simulate
status=0
timeout 1200 vvp -n "$out/scan_shift_tb.vvp" "${lengths[@]}" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^PASS:' "$out/sim.log" || fail "scan shift failed on $netlist"
