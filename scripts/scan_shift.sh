#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-sge_tile}
build=${BUILD:-build}
tile_netlist=${TILE_NETLIST:-$build/sge_tile/final.v}
tile_chains=${TILE_CHAINS:-$build/sge_tile/reports/scan.chains.rpt}
top_netlist=${TOP_NETLIST:-$build/sge_top/final.v}
top_chains=${TOP_CHAINS:-$build/sge_top/reports/scan.chains.rpt}
out=${OUT:-$build/scan_shift}/$level
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  exit 1
}

case $level in
  sge_tile) inputs=("$tile_netlist" "$tile_chains") ;;
  sge_top) inputs=("$tile_netlist" "$tile_chains" "$top_netlist" "$top_chains") ;;
  *) fail "level $level: sge_tile or sge_top" ;;
esac
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# scan flops in a netlist, to compare with the chains
flops() {
  grep -c -E '^ *SDFH[A-Za-z0-9_]+ ' "$1" || true
}

# tile chains from the tile's stitching report
tile_lengths=()
while read -r chain count _; do
  [ "$chain" -eq "${#tile_lengths[@]}" ] || fail "tile chain $chain out of order in $tile_chains"
  tile_lengths+=("$count")
done < <(awk 'NR > 1 && $1 ~ /^[0-9]+$/ {print $1, $2}' "$tile_chains")
[ "${#tile_lengths[@]}" -eq 4 ] || fail "expected 4 chains in $tile_chains, found ${#tile_lengths[@]}"
tile_flops=$(flops "$tile_netlist")
total=0
for count in "${tile_lengths[@]}"; do total=$((total + count)); done
[ "$total" -eq "$tile_flops" ] || fail "the chains of $tile_chains hold $total flops, $tile_netlist has $tile_flops"

lengths=()
if [ "$level" = sge_tile ]; then
  for chain in "${!tile_lengths[@]}"; do
    lengths+=("+length$chain=${tile_lengths[$chain]}")
  done
  netlists=("$tile_netlist")
  bench=scan_shift_tb
  limit=1200
else
  # A top chain holds its own flops and the tile chains it passes through, named tile_N.INDEX.
  # Chains 0 to 7 shift on core_clk and chain 8 on pclk, and every tile chain is used once.
  top_flops=0
  used=()
  while read -r chain clock count tiles; do
    [ "$chain" -eq "${#lengths[@]}" ] || fail "top chain $chain out of order in $top_chains"
    expected=$([ "$chain" -eq 8 ] && echo pclk || echo core_clk)
    [ "$clock" = "$expected" ] || fail "top chain $chain shifts on $clock, $expected expected"
    length=$count
    top_flops=$((top_flops + count))
    for tile_chain in $tiles; do
      [[ $tile_chain =~ ^tile_([0-9]+)\.([0-3])$ ]] || fail "unparsed tile chain '$tile_chain' in $top_chains"
      length=$((length + tile_lengths[BASH_REMATCH[2]]))
      used+=("$tile_chain")
    done
    lengths+=("+length$chain=$length")
  done < <(awk 'NR > 1 && $1 ~ /^[0-9]+$/' "$top_chains")
  [ "${#lengths[@]}" -eq 9 ] || fail "expected 9 chains in $top_chains, found ${#lengths[@]}"
  [ "${#used[@]}" -eq 48 ] || fail "the top chains pass through ${#used[@]} tile chains, 48 expected"
  [ "$(printf '%s\n' "${used[@]}" | sort -u | wc -l)" -eq 48 ] || fail "a tile chain is used twice in $top_chains"
  netlist_flops=$(flops "$top_netlist")
  [ "$top_flops" -eq "$netlist_flops" ] || fail "the chains of $top_chains hold $top_flops top flops, $top_netlist has $netlist_flops"
  netlists=("$tile_netlist" "$top_netlist")
  bench=scan_shift_top_tb
  limit=10800
fi

# The kit ships Verilog models of the RVT cells only. The flavours share their function and pins,
# so a copy of the netlist names the RVT cells.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "${netlists[@]}" > "$out/netlist.v"

# Some clock buffers of the top carry the name of the net they drive, which Verilog forbids in one module,
# so those instances are renamed in the copy.
python3 - "$out/netlist.v" <<'END'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
nets = set()
for line in lines:
    match = re.match(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
    if match:
        nets.add(match.group(1))
instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()")
renamed = 0
for number, line in enumerate(lines):
    match = instance.match(line)
    if match and match.group(2) in nets:
        lines[number] = match.group(1) + match.group(2) + "_cell" + line[match.end(2):]
        renamed += 1
open(path, "w").write("\n".join(lines))
print(f"{renamed} instances renamed apart from their nets")
END

# icarus cannot parse the edge-sensitive path delay in the kit's SRAM model, so a copy without
# its specify block is read
sram=()
if [ "$level" = sge_top ]; then
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" \
    > "$out/fakeram_256x64.v"
  grep -q 'module fakeram_256x64' "$out/fakeram_256x64.v" || fail "SRAM model copy is empty"
  sram=("$out/fakeram_256x64.v")
fi

# Read without their timing paths, the models have no delay, and a register whose clock comes
# through more buffers of the tree than its neighbour's samples in a later delta cycle, after the
# neighbour has changed: on the top, chain 6 lost one bit that way. A copy of the sequential models
# gives Q and QN 100 ps, a clock-to-output of the kit's order, so every register samples first.
seq_models=("$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
[ "${#seq_models[@]}" -eq 1 ] && [ -f "${seq_models[0]}" ] || fail "no single sequential model file in $models"
sed -E 's/^([[:space:]]*)buf \((QN?), /\1buf #0.1 (\2, /' "${seq_models[0]}" > "$out/seq_models.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/seq_models.v" || true)
[ "$delayed" -gt 0 ] || fail "no register output found to delay in ${seq_models[0]}"
other_models=()
for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ "$model" = "${seq_models[0]}" ] || other_models+=("$model")
done

# compile
# the kit's models carry timing paths that icarus does not support, and are read without them
if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "$out/netlist.v" "${sram[@]}" \
    "${other_models[@]}" "$out/seq_models.v" "tests/scan_shift/$bench.sv" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" || true
  fail "icarus could not compile the netlist, see $out/compile.log"
fi
if grep -q -i 'warning.*port' "$out/compile.log"; then
  grep -i 'warning.*port' "$out/compile.log" | head -5
  fail "ports of the bench and the netlist differ, see $out/compile.log"
fi

# simulate
# The tile's chains shift in one run. The top's chains shift in runs of one chain each, side by side
# (SCAN_JOBS at a time), each chain filled and emptied end to end as in one run; every run must pass,
# and together they must cover all nine chains.
simulate() {
  local log=$1
  shift
  local status=0
  local started=$(date +%s)
  timeout "$limit" vvp -n "$out/$bench.vvp" "${lengths[@]}" "$@" > "$log" 2>&1 || status=$?
  echo "seconds $(($(date +%s) - started))" >> "$log"
  return $status
}
if [ "$level" = sge_tile ]; then
  status=0
  simulate "$out/sim.log" || status=$?
  grep -v '^warning: ce_in=1' "$out/sim.log" || true
  [ "$status" -eq 0 ] || fail "simulation ended with status $status"
  grep -q '^PASS:' "$out/sim.log" || fail "scan shift failed on ${netlists[*]}"
else
  jobs=${SCAN_JOBS:-9}
  rm -f "$out"/sim_chain*.log "$out/sim.log"
  pids=()
  failed=0
  for chain in "${!lengths[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    simulate "$out/sim_chain$chain.log" "+chain=$chain" &
    pids[$chain]=$!
  done
  for chain in "${!lengths[@]}"; do
    status=0
    wait "${pids[$chain]}" || status=$?
    log=$out/sim_chain$chain.log
    grep -v '^warning: ce_in=1' "$log" | sed "s/^/chain $chain run: /" >> "$out/sim.log"
    if [ "$status" -ne 0 ]; then
      echo "FAIL: the run of chain $chain ended with status $status, see $log"
      failed=$((failed + 1))
    elif ! grep -q "^PASS: 1 of 9 chains" "$log" || ! grep -q "^chain $chain: " "$log"; then
      echo "FAIL: chain $chain did not pass in its run, see $log"
      failed=$((failed + 1))
    fi
  done
  cat "$out/sim.log"
  [ "$failed" -eq 0 ] || fail "scan shift failed on ${netlists[*]}: $failed of ${#lengths[@]} chain runs"
  echo "PASS: all ${#lengths[@]} chains of sge_top shift, one run each"
fi
