#!/bin/bash
# Standard-cell power ratios of idle and four-tile runs to the workload (Manaslu-SGE specification,
# Clock gating and power): the bench's three loads are simulated on the RTL with a VCD of the design
# over each window, and scripts/power_ratios.tcl reads them onto the final netlists of both levels
# with their parasitics. The table goes to $POWER_OUT/ratios.rpt.
#
# Inputs, each replaced by the variable of its name when set:
#   TILE_NETLIST  build/sge_tile/final.v
#   TOP_NETLIST   build/sge_top/final.v
#   TILE_SPEF     the tile's routed parasitics, build/sge_tile/eco.spef or route.spef as the flow writes them
#   TOP_SPEF      the top's, likewise; empty only with POWER_DEVELOPMENT=1, whose run gives no result
#   POWER_OUT     build/power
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
threads=4
sim=$out/sim

# an earlier run's report and activity go first, so that a failed run leaves none behind
mkdir -p "$sim"
rm -f "$out/ratios.rpt" "$out/windows.txt" "$out"/*.vcd "$out"/*.unmapped.txt "$sim"/*.vcd "$sim"/*.log

for tool in verilator sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_SPEF"; do
  [ -f "$file" ] || fail "missing input $file"
done
if [ -z "$TOP_SPEF" ]; then
  [ "$POWER_DEVELOPMENT" = 1 ] || fail "TOP_SPEF is empty; only a development run (POWER_DEVELOPMENT=1) may leave it out"
else
  [ -f "$TOP_SPEF" ] || fail "missing input $TOP_SPEF"
fi

# design and bench files, as the design description lists them
[ -f designs/sge_top.json ] || fail "missing designs/sge_top.json"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sge_top.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sge_top.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("designs/sge_top.json"))["bench"]["top"])')
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "designs/sge_top.json lists no design or bench files"
[ "$(basename "${rtl[0]}")" = sge_pkg.sv ] || fail "sge_pkg.sv is not the first design file"
for file in "${rtl[@]}" "${bench[@]}" tests/power/sge_power_vcd.sv tests/four_state/icg_latch.v; do
  [ -f "$file" ] || fail "missing file $file"
done
for load in workload idle four_tiles; do
  [ -f "tests/cases/$load.cfg.hex" ] || fail "missing test data tests/cases/$load.cfg.hex"
done

# the design's instance in the bench
dut=$(sed -n 's/^[[:space:]]*sge_top[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*(.*/\1/p' tb/sge_tb.sv)
[ "$(echo "$dut" | wc -w)" -eq 1 ] || fail "cannot find the one instance of sge_top in tb/sge_tb.sv"
export DUT_SCOPE=$bench_top/$dut

# The kit's SRAM model ORs a written word into the stored one, and the specification's simulations
# use a copy that replaces it. Its specify block holds only zero delays and timing checks.
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "missing $sram_model"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/<=[[:space:]]*(wd_in)[[:space:]]*|[[:space:]]*(mem\[addr_in\])[[:space:]]*;/<= wd_in;/' \
    "$sram_model" > "$sim/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$sim/fakeram_256x64.v" || fail "the SRAM model copy still ORs a written word"

# build the bench
# Icarus cannot compile it (tb/sge_tb.sv has unpacked structs), so it is built with Verilator, the
# simulator of the project's sign-off runs. The LVT clock gate has no model in the kit and takes the
# latch of the four-state simulation.
if ! verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$bench_top" --x-initial unique --x-assign unique \
    -j "$threads" --Mdir "$sim/obj" -o sge_tb -CFLAGS -O1 \
    "${rtl[@]}" "$sim/fakeram_256x64.v" tests/four_state/icg_latch.v "${bench[@]}" tests/power/sge_power_vcd.sv \
    > "$sim/build.log" 2>&1; then
  grep -m 5 '%Error' "$sim/build.log" || tail -5 "$sim/build.log"
  fail "the bench does not build, see $sim/build.log"
fi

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

# the three loads
for load in workload idle four_tiles; do
  status=0
  timeout 600 "$sim/obj/sge_tb" +verilator+seed+1 "+test=$load" "+vcd=$sim/$load.vcd" > "$sim/$load.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "test=$load ended with status $status, see $sim/$load.log"
  grep -q '^BENCH PASS' "$sim/$load.log" && ! grep -q 'BENCH FAIL' "$sim/$load.log" \
    || fail "test=$load did not pass, see $sim/$load.log"
  [ -s "$sim/$load.vcd" ] || fail "test=$load wrote no VCD"
done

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
windows=("workload $from $to $sim/workload.vcd")
for load in idle four_tiles; do
  start=$(figure "$sim/$load.log" window_start_ns)
  end=$(figure "$sim/$load.log" window_end_ns)
  awk -v a="$start" -v b="$end" -v l="$length" 'BEGIN { exit !(b - a >= l - 0.001) }' \
    || fail "the window of test=$load, $start to $end ns, is shorter than the workload's $length ns"
  windows+=("$(awk -v a="$start" -v l="$length" -v load="$load" -v vcd="$sim/$load.vcd" \
    'BEGIN { printf "%s %.3f %.3f %s", load, a, a + l, vcd }')")
done
printf '%s\n' "${windows[@]}" > "$out/windows.txt"
cat "$out/windows.txt"

# power
status=0
timeout 3600 sta -no_init -no_splash -threads "$threads" -exit scripts/power_ratios.tcl > "$out/sta.log" 2>&1 || status=$?
grep -v '^Warning: .*\.lib line [0-9]*, ' "$out/sta.log" | tail -60
[ "$status" -eq 0 ] || fail "the power session ended with status $status, see $out/sta.log"
! grep -q '^FAIL' "$out/sta.log" || fail "see $out/sta.log"
if grep -q '^Error' "$out/sta.log"; then
  fail "$(grep -m 1 '^Error' "$out/sta.log")"
fi
verdict=$(tail -1 "$out/sta.log")
[ -f "$out/ratios.rpt" ] || fail "no report $out/ratios.rpt"
if [ "$POWER_DEVELOPMENT" = 1 ]; then
  [ "$verdict" = "POWER RATIOS DEVELOPMENT" ] || fail "no verdict from the power session"
  echo "DEVELOPMENT RUN: no result"
else
  [ "$verdict" = "POWER RATIOS PASS" ] || fail "no verdict from the power session"
  echo "PASS: power ratios, see $out/ratios.rpt"
fi
