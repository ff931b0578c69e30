#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
build=${BUILD:-build}
out=${FAULT_OUT:-$build/fault_demo}/$level
jobs=${FAULT_JOBS:-2}

fail() {
  echo "FAIL: $*"
  exit 1
}

case $level in
  rtl | eco1_rtl) netlists=() ;;
  tile_synth | tile_final) netlists=("$build/sge_tile/${level#tile_}.v") ;;
  top_synth | top_final) netlists=("$build/sge_top/${level#top_}.v" "$build/sge_tile/${level#top_}.v") ;;
  stuck) netlists=("$build/sge_top/final.v" "$build/sge_tile/final.v") ;;
  eco1_synth | eco1_final) netlists=("$build/sge_top_eco1/${level#eco1_}.v" "$build/sge_tile/${level#eco1_}.v") ;;
  *) fail "level '$level': rtl, tile_synth, tile_final, top_synth, top_final, stuck, eco1_rtl, eco1_synth or eco1_final" ;;
esac

# The patched top's levels take their sources from its design description (ECO1_DESIGN) and run the
# lists in FAULT_RUNS, one word a run with commas between its plusargs, with the monitor's record log on.
case $level in
  eco1_*)
    description=${ECO1_DESIGN:-designs/sge_top_eco1.json}
    read -r -a named_runs <<< "${FAULT_RUNS:-test=faults,seed=1 test=faults,seed=2}"
    record=(+record_log)
    ;;
  *)
    description=designs/sge_top.json
    record=()
    ;;
esac

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "${netlists[@]}" "$description" tests/fault_demo/fault_monitor.sv tests/fault_demo/fault_cells.v \
    tests/fault_demo/fault_check.py tests/power/sge_power_cells.v tests/four_state/icg_latch.v scripts/power_netlist.py; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# design and bench files from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$description")
record_model=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$description")
[ "$(basename "${rtl[0]}")" = sge_pkg.sv ] || fail "sge_pkg.sv is not the first design file"
for file in "${rtl[@]}" "${bench[@]}" "$record_model"; do
  [ -f "$file" ] || fail "missing $file"
done
case $level in
  rtl | eco1_rtl) design=("${rtl[@]}") ;;
  tile_*)
    printf '%s\n' "${rtl[@]}" | grep -qx rtl/sge_tile.sv || fail "designs/sge_top.json does not list rtl/sge_tile.sv"
    design=()
    for file in "${rtl[@]}"; do [ "$file" = rtl/sge_tile.sv ] || design+=("$file"); done
    ;;
  *) design=("${rtl[0]}") ;;
esac

# The kit's SRAM model ORs a written word into the stored one. The copy replaces the word, as the
# specification's simulations do, and leaves out the specify block.
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "missing $sram_model"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/<=[[:space:]]*(wd_in)[[:space:]]*|[[:space:]]*(mem\[addr_in\])[[:space:]]*;/<= wd_in;/' \
    "$sram_model" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" || fail "the SRAM model copy still ORs a written word"

# cell models: the kit's combinational cells, and functional models of the flops and the clock gate
models=()
for group in AO INVBUF OA SIMPLE; do
  model=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"
  models+=("$model")
done
models+=(tests/power/sge_power_cells.v tests/fault_demo/fault_cells.v tests/four_state/icg_latch.v)

# planted fault: a copy of the tile named sge_tile_stuck, whose product register bit takes a constant
# D, and a copy of the top in which one tile instance uses it
stuck_tile=5
stuck_bit=37
stuck_value=1
if [ "$level" = stuck ]; then
  python3 - "${netlists[1]}" "$out/sge_tile_stuck.v" "$stuck_bit" "$stuck_value" << 'END' || fail "no stuck copy of the tile"
import re, sys
source, target, bit, value = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
text = open(source).read()
text, modules = re.subn(r"^module sge_tile \(", "module sge_tile_stuck (", text, flags=re.M)
flop = re.compile(r"(\\t2_product\[" + bit + r"\]_reg\s+\([^;]*?\.D\()\\products\[" + bit + r"\] (\))", re.S)
text, tied = flop.subn(r"\g<1>1'b" + value + r"\2", text)
if modules != 1 or tied != 1:
    sys.exit(f"{modules} tile modules and {tied} product flops changed, 1 of each expected")
open(target, "w").write(text)
print(f"t2_product[{bit}]_reg of sge_tile_stuck takes D = 1'b{value}")
END
  sed -E "s/^( *)sge_tile u_tile_${stuck_tile} \(/\1sge_tile_stuck u_tile_${stuck_tile} (/" "${netlists[0]}" > "$out/sge_top_stuck.v"
  [ "$(grep -c "sge_tile_stuck u_tile_${stuck_tile} (" "$out/sge_top_stuck.v")" -eq 1 ] || fail "u_tile_$stuck_tile not found in ${netlists[0]}"
  netlists=("$out/sge_top_stuck.v" "${netlists[1]}" "$out/sge_tile_stuck.v")
fi

# netlist copy with the RVT twins of the cells
if [ "${#netlists[@]}" -gt 0 ]; then
  python3 scripts/power_netlist.py --out "$out/netlist.v" --kit "${models[@]}" --macros fakeram_256x64 sge_tile \
    -- "${netlists[@]}" || fail "no copy of ${netlists[*]}"
  design+=("$out/netlist.v")
fi

# build
build_limit=3600
started=$SECONDS
status=0
nice -n 10 timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial 0 -j 1 \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module sge_tb --Mdir "$out/obj" -o sge_tb "${design[@]}" "$out/fakeram_256x64.v" "${models[@]}" \
  "${bench[@]}" tests/fault_demo/fault_monitor.sv > "$out/build.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "the build timed out after $build_limit s, see $out/build.log"
if [ "$status" -ne 0 ] || [ ! -x "$out/obj/sge_tb" ]; then
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  fail "the bench does not build on $level (status $status), see $out/build.log"
fi
echo "$level build $((SECONDS - started)) s" > "$out/times.txt"

# runs, at most $jobs at once
run_limit=1800
if [ "$level" = stuck ]; then
  runs=("+test=workload")
elif [ "${#record[@]}" -gt 0 ]; then
  runs=()
  for run in "${named_runs[@]}"; do runs+=("+${run//,/ +}"); done
  [ "${#runs[@]}" -gt 0 ] || fail "FAULT_RUNS names no run"
else
  runs=("+test=faults +seed=1" "+test=faults +seed=2")
fi
name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
  log=$out/$(name "$run").log
  (
    begun=$SECONDS
    status=0
    nice -n 10 timeout "$run_limit" "$out/obj/sge_tb" $run "${record[@]}" > "$log" 2>&1 || status=$?
    echo "$status $((SECONDS - begun))" > "$log.status"
  ) &
done
wait
for run in "${runs[@]}"; do
  read -r status seconds < "$out/$(name "$run").log.status"
  echo "$level $(name "$run") $seconds s" >> "$out/times.txt"
done
cat "$out/times.txt"

# verdicts
valid_reads=0
for run in "${runs[@]}"; do
  log=$out/$(name "$run").log
  summary=$out/$(name "$run").summary
  read -r status seconds < "$log.status"
  [ "$status" -ne 124 ] || fail "$(name "$run") timed out after $run_limit s on $level, see $log"
  checks=()
  if [ "$level" = stuck ]; then
    checks=("planted $log $stuck_tile $stuck_bit $stuck_value")
  else
    [ "$status" -eq 0 ] || fail "$(name "$run") ended with status $status on $level, see $log"
    grep -qx 'BENCH PASS' "$log" || fail "$(name "$run") printed no BENCH PASS on $level, see $log"
    ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" || fail "$(name "$run") failed on $level, see $log"
    if [ "${#record[@]}" -eq 0 ] || [[ " $run " == *" +test=faults "* ]]; then
      checks+=("faults $log")
    fi
    [ "${#record[@]}" -eq 0 ] || checks+=("record $log $record_model")
  fi
  echo "$level $(name "$run"):"
  : > "$summary"
  for check in "${checks[@]}"; do
    python3 tests/fault_demo/fault_check.py $check >> "$summary" \
      || { cat "$summary"; fail "$(name "$run") on $level, see $log"; }
  done
  cat "$summary"
  grep -E '^FAULTMON (apb|irq|run [0-9]+ start|access)' "$log" > "$out/$(name "$run").events" || true
  if [ "${#record[@]}" -gt 0 ]; then
    count=$(sed -n 's/^first_fault reads [0-9]* valid \([0-9]*\)$/\1/p' "$summary")
    [ -n "$count" ] || fail "no count of FIRST_FAULT reads in $summary"
    valid_reads=$((valid_reads + count))
  fi
done
if [ "${#record[@]}" -gt 0 ] && [ "$valid_reads" -eq 0 ]; then
  fail "no run on $level read FIRST_FAULT with VALID set, so the record was never compared"
fi
echo "PASS: $level, ${runs[*]}"
