#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# a design description as the argument runs that design, with its own output folder
description=${1:-}
out=build/four_state
[ -z "$description" ] || out=build/four_state_$(basename "$description" .json)
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  exit 1
}

# design files, replaced by SGE_RTL_DIR or SGE_RTL_FILES when set
if [ -n "${SGE_RTL_FILES:-}" ]; then
  read -r -a listed <<< "$SGE_RTL_FILES"
elif [ -n "${SGE_RTL_DIR:-}" ]; then
  listed=("$SGE_RTL_DIR"/*.sv)
elif [ -n "$description" ]; then
  [ -f "$description" ] || fail "missing $description"
  mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description")
elif [ -f designs/sge_top.json ]; then
  mapfile -t listed < <(python3 -c '
import json, sys
for name in sys.argv[1:]:
    try:
        print("\n".join(json.load(open(name))["files"]))
    except FileNotFoundError:
        pass
' designs/sge_top.json designs/sge_tile.json)
else
  listed=(rtl/*.sv)
fi

rtl=()
for file in "${listed[@]}"; do
  if [[ " ${rtl[*]} " =~ " $file " ]]; then
    continue
  elif [ "$(basename "$file")" = sge_pkg.sv ]; then
    rtl=("$file" "${rtl[@]}")
  else
    rtl+=("$file")
  fi
done
[ "${#rtl[@]}" -gt 0 ] || fail "no design files"
[ "$(basename "${rtl[0]}")" = sge_pkg.sv ] || fail "sge_pkg.sv is not among the design files"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done

# icarus cannot parse the edge-sensitive path delay in the kit's SRAM model, so a copy without
# its specify block is read. the block holds only zero delays and timing checks.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "missing $sram_model"
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$sram_model" > "$out/fakeram_256x64.v"
grep -q 'module fakeram_256x64' "$out/fakeram_256x64.v" || fail "SRAM model copy is empty"

# compile
if ! iverilog -g2012 -o "$out/sge_reset_tb.vvp" -s sge_reset_tb "${rtl[@]}" \
    tests/four_state/icg_latch.v "$out/fakeram_256x64.v" tests/four_state/sge_reset_tb.sv \
    > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "icarus could not compile the design, see $out/compile.log"
fi

# simulate
status=0
timeout 300 vvp -n "$out/sge_reset_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^PASS:' "$out/sim.log" || fail "no verdict from the testbench"
