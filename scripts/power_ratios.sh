#!/bin/bash
# Power of both levels at the workload, idle and four-tile loads, and the standard-cell power ratios
# of the idle and four-tile runs to the workload, on the final netlists of both levels with their
# parasitics. The bench runs on the top's netlist with the tiles as RTL and records the ports of
# every tile; each tile's record is then replayed on the tile's netlist. Each load's report goes to
# $POWER_OUT/power_<load>.rpt and the ratios to $POWER_OUT/ratios.rpt.
#
# Inputs, each replaced by the variable of its name when set:
#   TILE_NETLIST  build/sge_tile/final.v
#   TOP_NETLIST   build/sge_top/final.v
#   TILE_SPEF     the tile's routed parasitics, build/sge_tile/eco.spef or route.spef as the flow writes them
#   TOP_SPEF      the top's, likewise; empty only with POWER_DEVELOPMENT=1, whose run gives no result
#   POWER_OUT     build/power
#   POWER_THREADS 4, the most threads in use at any time
#   POWER_DESIGN  designs/sge_top.json, whose bench and RTL run
#   POWER_SIGNOFF signoff/sge_top.toml, the sign-off configuration whose includes give the power limits
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*"
  exit 1
}

# the routed stage of a level, as the flow's Makefile names it
routed() {
  if [ -f "flow/$1/eco.tcl" ]; then echo eco; else echo route; fi
}

out=${POWER_OUT:-build/power}
export TILE_NETLIST=${TILE_NETLIST:-build/sge_tile/final.v}
export TOP_NETLIST=${TOP_NETLIST:-build/sge_top/final.v}
export TILE_SPEF=${TILE_SPEF:-build/sge_tile/$(routed sge_tile).spef}
export TOP_SPEF=${TOP_SPEF-build/sge_top/$(routed sge_top).spef}
export POWER_DEVELOPMENT=${POWER_DEVELOPMENT:-0}
export POWER_OUT=$out
threads=${POWER_THREADS:-4}
design=${POWER_DESIGN:-designs/sge_top.json}
signoff=${POWER_SIGNOFF:-signoff/sge_top.toml}
tiles=12
loads=(workload idle four_tiles)
sim=$out/sim
replay=$out/replay
started_all=$SECONDS

# an earlier run's results go first, so that a failed run leaves none behind
rm -rf "$out/ratios.rpt" "$out/windows.txt" "$out/times.txt" "$out/report.log" "$out"/power_*.txt "$out"/power_*.rpt \
  "$out"/sta_*.log "$out"/sta_*.status "$out/vcd" "$sim" "$replay"
mkdir -p "$sim" "$replay" "$out/vcd"

for tool in verilator sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[[ "$threads" =~ ^[0-9]+$ ]] && [ "$threads" -ge 2 ] || fail "POWER_THREADS is '$threads'; the two bench builds need at least 2"
for file in "$signoff" "${signoff%.toml}.limits.toml" constraints/sge_top.func.sdc; do
  [ -f "$file" ] || fail "missing file $file"
done
for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_SPEF"; do
  [ -f "$file" ] || fail "missing input $file"
done
if [ -z "$TOP_SPEF" ]; then
  [ "$POWER_DEVELOPMENT" = 1 ] || fail "TOP_SPEF is empty; only a development run (POWER_DEVELOPMENT=1) may leave it out"
else
  [ -f "$TOP_SPEF" ] || fail "missing input $TOP_SPEF"
fi

# design and bench files, as the design description lists them; the top's RTL gives way to its netlist
[ -f "$design" ] || fail "missing $design"
mapfile -t rtl < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(f for f in d["files"] if not f.endswith("/" + d["top"] + ".sv")))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "$design lists no design or bench files"
[ "$(basename "${rtl[0]}")" = sge_pkg.sv ] || fail "sge_pkg.sv is not the first design file"
tile_rtl=$(printf '%s\n' "${rtl[@]}" | grep -x '\(.*/\)\?rtl/sge_tile.sv' || true)
[ "$(echo "$tile_rtl" | wc -w)" -eq 1 ] || fail "$design does not list rtl/sge_tile.sv once"
bench_file=$(printf '%s\n' "${bench[@]}" | grep -x "\(.*/\)\?$bench_top.sv" || true)
[ "$(echo "$bench_file" | wc -w)" -eq 1 ] || fail "$design does not list the bench $bench_top.sv once"
for file in "${rtl[@]}" "${bench[@]}" tests/four_state/icg_latch.v scripts/power_sim.vlt tests/power/sge_power_cells.v \
    tests/power/sge_power_vcd.sv tests/power/sge_power_ports.sv tests/power/sge_power_replay.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
for load in "${loads[@]}"; do
  [ -f "tests/cases/$load.cfg.hex" ] || fail "missing test data tests/cases/$load.cfg.hex"
done

# the design's instance in the bench
dut=$(sed -n 's/^[[:space:]]*sge_top[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*(.*/\1/p' "$bench_file")
[ "$(echo "$dut" | wc -w)" -eq 1 ] || fail "cannot find the one instance of sge_top in $bench_file"
export TOP_SCOPE=$bench_top/$dut
export REPLAY_SCOPE=sge_power_replay

# The kit's SRAM model ORs a written word into the stored one, and the specification's simulations
# use a copy that replaces it. Its specify block holds only zero delays and timing checks.
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "missing $sram_model"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/<=[[:space:]]*(wd_in)[[:space:]]*|[[:space:]]*(mem\[addr_in\])[[:space:]]*;/<= wd_in;/' \
    "$sram_model" > "$sim/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$sim/fakeram_256x64.v" || fail "the SRAM model copy still ORs a written word"

# Netlist copies for the cell models. The kit's combinational models are used as they are, and the
# two sequential cells take the functional models of tests/power/sge_power_cells.v.
models=()
for group in AO INVBUF OA SIMPLE; do
  model=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"
  models+=("$model")
done
models+=(tests/power/sge_power_cells.v)
python3 scripts/power_netlist.py --out "$sim/top.v" --kit "${models[@]}" --macros fakeram_256x64 sge_tile \
  -- "$TOP_NETLIST" > "$sim/netlist.log" || { cat "$sim/netlist.log"; fail "no copy of the top netlist"; }
python3 scripts/power_netlist.py --out "$replay/tile.v" --kit "${models[@]}" \
  -- "$TILE_NETLIST" >> "$sim/netlist.log" || { cat "$sim/netlist.log"; fail "no copy of the tile netlist"; }
cat "$sim/netlist.log"

# the RTL tile must have the netlist's ports; the widths are checked by the replay
python3 - "$TILE_NETLIST" "$tile_rtl" << 'PY' || fail "the ports of the tile netlist and RTL differ"
import re, sys
netlist = open(sys.argv[1]).read()
header = re.search(r"module\s+sge_tile\s*\(([^;]*)\);", netlist)
body = netlist[header.end():netlist.index("endmodule", header.end())]
gate = dict((name, kind) for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:0\]\s*)?(\w+)\s*;", body, re.M))
source = open(sys.argv[2]).read()
source = source[source.index("module sge_tile"):source.index(");")]
rtl = dict((name, kind) for kind, name in re.findall(r"(input|output)\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", source))
if gate != rtl:
    print(f"netlist {sorted(gate.items())}")
    print(f"RTL {sorted(rtl.items())}")
    sys.exit(1)
print(f"{len(gate)} tile ports match")
PY

# Both benches are built side by side, each with half the threads. The simulations are short, so
# the C++ is compiled without optimization. The tile RTL stays out of the trace (scripts/power_sim.vlt).
started=$SECONDS
verilate=(verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial 0 -j "$((threads / 2))"
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0)
timeout 1200 "${verilate[@]}" --top-module sge_power_replay --Mdir "$replay/obj" -o replay \
  "$replay/tile.v" "${models[@]}" tests/power/sge_power_replay.sv > "$replay/build.log" 2>&1 &
tile_build=$!
status=0
timeout 1200 "${verilate[@]}" --top-module "$bench_top" --Mdir "$sim/obj" -o sge_tb scripts/power_sim.vlt "${rtl[@]}" \
  "$sim/top.v" "$sim/fakeram_256x64.v" "${models[@]}" tests/four_state/icg_latch.v "${bench[@]}" \
  tests/power/sge_power_vcd.sv tests/power/sge_power_ports.sv > "$sim/build.log" 2>&1 || status=$?
tile_status=0
wait "$tile_build" || tile_status=$?
if [ "$status" -ne 0 ]; then
  grep -m 5 '%Error' "$sim/build.log" || tail -5 "$sim/build.log"
  fail "the top's bench does not build (status $status), see $sim/build.log"
fi
if [ "$tile_status" -ne 0 ]; then
  grep -m 5 '%Error' "$replay/build.log" || tail -5 "$replay/build.log"
  fail "the tile replay does not build (status $tile_status), see $replay/build.log"
fi
echo "build $((SECONDS - started)) s" | tee -a "$out/times.txt"

# one figure of a run's log; the message goes to stderr, since the value is captured
figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$1")
  if ! [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL: no figure $2 in $1" >&2
    exit 1
  fi
  echo "$value"
}

# background jobs, at most one a thread
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
}

# the three loads on the top
simulate() {
  local load=$1 status=0
  mkdir -p "$sim/ports_$load"
  timeout 600 "$sim/obj/sge_tb" +verilator+seed+1 "+test=$load" "+vcd=$sim/$load.vcd" "+ports=$sim/ports_$load" \
    > "$sim/$load.log" 2>&1 || status=$?
  echo "$status" > "$sim/$load.status"
}
started=$SECONDS
for load in "${loads[@]}"; do
  throttle
  simulate "$load" &
done
wait
for load in "${loads[@]}"; do
  status=$(cat "$sim/$load.status" 2> /dev/null || echo none)
  [ "$status" = 0 ] || fail "test=$load ended with status $status, see $sim/$load.log"
  grep -q '^BENCH PASS' "$sim/$load.log" && ! grep -q 'BENCH FAIL' "$sim/$load.log" \
    || fail "test=$load did not pass on the top netlist, see $sim/$load.log"
  [ -s "$sim/$load.vcd" ] || fail "test=$load wrote no VCD"
  for ((t = 0; t < tiles; t++)); do
    [ -s "$sim/ports_$load/u_tile_$t.txt" ] || fail "test=$load recorded no ports of u_tile_$t"
  done
done
echo "top simulation $((SECONDS - started)) s" | tee -a "$out/times.txt"

# Windows. The workload's is the bench's: it opens when act_ready rises, with the first set loaded,
# takes the 256 slices at one a cycle, and closes 12 cycles after the last, whose lanes have then
# reached the east pins.
# The four-tile run's window is the same with the same slices; it opens off the clock edge and is a
# fraction of a cycle longer. The idle run's opens 20 cycles after its run starts and lasts 2000
# cycles with no valid input. Of both, the first stretch of the workload window's length is taken.
for load in workload four_tiles; do
  rate=$(figure "$sim/$load.log" macs_per_cycle)
  awk -v rate="$rate" 'BEGIN { exit !(rate >= 384) }' || fail "test=$load runs at $rate MACs per cycle, below the full input rate of 384"
done
from=$(figure "$sim/workload.log" window_start_ns)
to=$(figure "$sim/workload.log" window_end_ns)
length=$(awk -v from="$from" -v to="$to" 'BEGIN { printf "%.3f", to - from }')
awk -v len="$length" 'BEGIN { exit !(len >= 100) }' || fail "the workload's window is only $length ns"
echo "workload $from $to" > "$out/windows.txt"
for load in idle four_tiles; do
  start=$(figure "$sim/$load.log" window_start_ns)
  end=$(figure "$sim/$load.log" window_end_ns)
  awk -v a="$start" -v b="$end" -v l="$length" 'BEGIN { exit !(b - a >= l - 0.001) }' \
    || fail "the window of test=$load, $start to $end ns, is shorter than the workload's $length ns"
  awk -v a="$start" -v l="$length" -v load="$load" 'BEGIN { printf "%s %.3f %.3f\n", load, a, a + l }' >> "$out/windows.txt"
done
cat "$out/windows.txt"

# the top's VCDs cut to their windows
while read -r load start end; do
  mkdir -p "$out/vcd/$load"
  dumped=$(figure "$sim/$load.log" dump_start_ns)
  [ "$dumped" = "$start" ] || fail "test=$load dumps from $dumped ns, its window opens at $start ns"
  python3 scripts/power_vcd.py --vcd "$sim/$load.vcd" --scope "$TOP_SCOPE" --cells 1000 --from-ns "$start" --to-ns "$end" \
    --out "$out/vcd/$load/top.vcd" || fail "the VCD of test=$load cannot be cut to its window"
  rm -f "$sim/$load.vcd"
done < "$out/windows.txt"

# One replay: the tile's record becomes a stimulus, the tile netlist runs it and must match every
# recorded output, and its dump is cut to the window under the tile's instance name.
replay_one() {
  local load=$1 tile=$2 start=$3 end=$4
  local name=${load}_$tile
  python3 scripts/power_stimulus.py --ports "$sim/ports_$load/$tile.txt" --to-ns "$end" --out "$replay/$name.stim" \
    > "$replay/$name.log" 2>&1 || return 1
  timeout 300 "$replay/obj/replay" "+stimulus=$replay/$name.stim" "+vcd=$replay/$name.vcd" \
    "+window_ps=$(awk -v a="$start" 'BEGIN { printf "%d", a * 1000 + 0.5 }')" >> "$replay/$name.log" 2>&1 || return 1
  grep -q '^REPLAY PASS' "$replay/$name.log" && ! grep -q 'REPLAY FAIL' "$replay/$name.log" || return 1
  python3 scripts/power_vcd.py --vcd "$replay/$name.vcd" --scope sge_power_replay/u_tile --rename "$tile" --cells 1000 \
    --from-ns "$start" --to-ns "$end" --out "$out/vcd/$load/$tile.vcd" >> "$replay/$name.log" 2>&1 || return 1
  rm -f "$replay/$name.vcd" "$replay/$name.stim"
  echo "$load $tile $(awk '$1 == "FIGURE" && $2 == "replay_checks" { print $3 }' "$replay/$name.log") checks, 0 mismatches" \
    > "$replay/$name.done"
}

# the 36 replays
started=$SECONDS
while read -r load start end; do
  for ((t = 0; t < tiles; t++)); do
    throttle
    replay_one "$load" "u_tile_$t" "$start" "$end" &
  done
done < "$out/windows.txt"
wait
failed=0
: > "$replay/checks.txt"
while read -r load start end; do
  for ((t = 0; t < tiles; t++)); do
    if [ -f "$replay/${load}_u_tile_$t.done" ]; then
      cat "$replay/${load}_u_tile_$t.done" >> "$replay/checks.txt"
    else
      failed=$((failed + 1))
      echo "replay of u_tile_$t at $load failed:"
      grep -m 5 'FAIL\|MISMATCH\|rror' "$replay/${load}_u_tile_$t.log" || tail -3 "$replay/${load}_u_tile_$t.log"
    fi
  done
done < "$out/windows.txt"
[ "$failed" -eq 0 ] || fail "$failed tile replays failed, see $replay"
echo "tile replays $((SECONDS - started)) s" | tee -a "$out/times.txt"

# power, one session a load
power_one() {
  local load=$1 status=0
  POWER_LOAD=$load timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/power_ratios.tcl > "$out/sta_$load.log" 2>&1 \
    || status=$?
  echo "$status" > "$out/sta_$load.status"
}
started=$SECONDS
for load in "${loads[@]}"; do
  throttle
  power_one "$load" &
done
wait
for load in "${loads[@]}"; do
  grep -v '^Warning: .*\.lib line [0-9]*, ' "$out/sta_$load.log" | tail -25
  status=$(cat "$out/sta_$load.status" 2> /dev/null || echo none)
  [ "$status" = 0 ] || fail "the power session of $load ended with status $status, see $out/sta_$load.log"
  ! grep -q '^FAIL' "$out/sta_$load.log" || fail "see $out/sta_$load.log"
  if grep -q '^Error' "$out/sta_$load.log"; then
    fail "$(grep -m 1 '^Error' "$out/sta_$load.log")"
  fi
  [ "$(tail -1 "$out/sta_$load.log")" = "POWER LOAD DONE" ] || fail "no figures from the power session of $load"
done
echo "power $((SECONDS - started)) s" | tee -a "$out/times.txt"

development=()
[ "$POWER_DEVELOPMENT" = 1 ] && development=(--development)
python3 scripts/power_report.py --folder "$out" --top-netlist "$TOP_NETLIST" --tile-netlist "$TILE_NETLIST" \
  --top-spef "$TOP_SPEF" --tile-spef "$TILE_SPEF" --checks "$replay/checks.txt" --signoff "$signoff" \
  "${development[@]}" > "$out/report.log" || { cat "$out/report.log"; fail "no power ratios"; }
cat "$out/report.log"
for load in "${loads[@]}"; do
  [ -s "$out/power_$load.rpt" ] || fail "no report $out/power_$load.rpt"
done
echo "total $((SECONDS - started_all)) s" | tee -a "$out/times.txt"
verdict=$(tail -1 "$out/report.log")
if [ "$POWER_DEVELOPMENT" = 1 ]; then
  [ "$verdict" = "POWER RATIOS DEVELOPMENT" ] || fail "no verdict from the power report"
  echo "DEVELOPMENT RUN: no result"
else
  [ "$verdict" = "POWER RATIOS PASS" ] || fail "no verdict from the power report"
  echo "PASS: power ratios, see $out/ratios.rpt and $out/power_<load>.rpt"
fi
