#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
handoff=${HANDOFF:-$build/handoff}
flat=${FLAT:-$build/flat_timing}
out=${OUT:-$build/handoff_check}
tile_netlist=${TILE_NETLIST:-$build/sge_tile/final.v}
top_netlist=${TOP_NETLIST:-$build/sge_top/final.v}
mkdir -p "$out/liberty_pins" || exit 1
rm -f "$out"/liberty_pins/* "$out"/view_*.figures "$out"/view_*.rpt "$out"/view_*.log
report=$out/report.txt
started=$(date +%s)

# The view may read a path at most 2 ps better than flat timing does. Both analyses time the top's
# own netlist, parasitics and cell libraries, so the difference is the tile's model alone: the
# interpolation of its slew tables and its lumped output wires. 2 ps is under half of the smallest
# margin that the top's timing repair keeps (5 ps), so an error the check lets pass cannot hide a
# violation that the repair would otherwise have mended.
tolerance=2.0

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
for tool in sta yosys; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
levels="sge_tile sge_top"
runs="slow slow_hold fast fast_setup"
suffixes=".gds .lef .v .spef _slow.lib _typical.lib _fast.lib .func.sdc .shift.sdc"
for level in $levels; do
  for suffix in $suffixes; do
    [ -s "$handoff/$level/$level$suffix" ] || fail "missing $handoff/$level/$level$suffix"
  done
done
[ "$failures" -eq 0 ] || exit 1

# hand-off files
{
  echo "hand-off files in $handoff"
  echo
  printf "%-30s %12s\n" file bytes
  for level in $levels; do
    for suffix in $suffixes; do
      printf "%-30s %12s\n" "$level/$level$suffix" "$(stat -c %s "$handoff/$level/$level$suffix")"
    done
  done
  echo
} > "$report"

# liberty reads
for level in $levels; do
  for corner in slow typical fast; do
    lib=$handoff/$level/${level}_$corner.lib
    log=$out/liberty_pins/${level}_$corner.sta.log
    TASK=liberty LEVEL=$level CORNER=$corner HANDOFF=$handoff OUT=$out sta -no_init -no_splash -exit \
      scripts/check_handoff.tcl > "$log" 2>&1 || fail "OpenSTA could not read $lib, see $log"
    if grep -q -E '^(Error|Warning)' "$log"; then
      fail "OpenSTA reported errors or warnings on $lib, see $log"
      grep -m 3 -E '^(Error|Warning)' "$log"
    fi
    grep '^liberty ' "$log" | tee -a "$report"

    log=$out/liberty_pins/${level}_$corner.yosys.log
    TERM=dumb yosys -q -l "$log" -p "read_liberty -lib $lib; ls; select -assert-mod-count 1 =$level;
      write_json $out/liberty_pins/${level}_$corner.json" > /dev/null 2>&1 ||
      fail "Yosys could not read $lib, see $log"
    if grep -q -i -E '^(warning|error)' "$log"; then
      fail "Yosys reported errors or warnings on $lib, see $log"
      grep -m 3 -i -E '^(warning|error)' "$log"
    fi
  done
done

# pins and outlines of both levels
log=$out/views.log
"$PYTHON_EXE" scripts/check_handoff.py "$handoff" "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  "$out/liberty_pins" > "$log" 2>&1 || fail "the views of the hand-off disagree, see $log"
tee -a "$report" < "$log"

# the flat figures must come from this build's netlists
for level in $levels; do
  netlist=$([ $level = sge_tile ] && echo "$tile_netlist" || echo "$top_netlist")
  if [ ! -f "$netlist" ]; then
    fail "no $netlist to tie the flat timing in $flat to the hand-off"
  elif ! cmp -s "$netlist" "$handoff/$level/$level.v"; then
    fail "$handoff/$level/$level.v is not the build's $netlist"
  fi
  for run in $runs; do
    [ "$flat/func_$run.figures" -nt "$netlist" ] ||
      fail "$flat/func_$run.figures is missing or older than $netlist"
  done
done

# The top through the tile's views, at both checks of both corners: the binding check of each corner
# under the corner's name, the other one as CORNER_CHECK, as flat timing names its runs.
for run in $runs; do
  IFS=_ read -r corner check <<< "$run"
  log=$out/view_$run.log
  TASK=timing CORNER=$corner CHECK=$check RUN=$run HANDOFF=$handoff OUT=$out sta -no_init -no_splash -threads 2 \
    -exit scripts/check_handoff.tcl > "$log" 2>&1 || fail "view timing $run ended with an error, see $log"
  if grep -q -E '^(Error|Warning)' "$log"; then
    fail "view timing $run reported errors or warnings, see $log"
    grep -m 5 -E '^(Error|Warning)' "$log"
  fi
done

figure() {
  awk -v name="$2" '$1 == name {sub(/^[^ ]+ /, ""); print}' "$1" 2>/dev/null
}

{
  echo
  echo "func mode, the top through the tile's liberty views against flat timing in $flat (ps)"
  echo
  printf "%-6s %-6s %-13s %9s %9s %11s\n" corner check paths view flat view-flat
} >> "$report"
for run in $runs; do
  IFS=_ read -r corner expected <<< "$run"
  view=$out/view_$run.figures
  flat_figures=$flat/func_$run.figures
  check=$(figure "$view" check)
  [ -n "$check" ] && [ "$check" = "$(figure "$flat_figures" check)" ] &&
    { [ -z "$expected" ] || [ "$check" = "$expected" ]; } ||
    { fail "no $run figures to compare in $view and $flat_figures"; continue; }

  # both analyses must measure the port budgets from the same register
  for clock in core_clk pclk; do
    pin=$(figure "$view" budget_$clock)
    [ -n "$pin" ] && grep -q -F "port budgets of $clock count from $pin" "$flat/func_$run.rpt" 2>/dev/null ||
      fail "$corner: the view's $clock budgets count from '$pin', flat timing's do not"
  done

  # Flat timing's worst path can lie inside a tile, where the view cannot see, so the overall figures
  # are compared only when the flat worst is outside the tiles.
  inside=$(figure "$flat_figures" inside_tile)
  for kind in worst_slack top_to_tile tile_to_top tile_to_tile; do
    view_slack=$(figure "$view" $kind)
    flat_slack=$(figure "$flat_figures" $kind)
    if ! [[ $view_slack =~ ^-?[0-9]+(\.[0-9]+)?$ && $flat_slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      fail "$corner $kind: view '$view_slack', flat '$flat_slack', not numbers"
      continue
    fi
    difference=$(awk -v a="$view_slack" -v b="$flat_slack" 'BEGIN {printf "%+.1f", a - b}')
    note=""
    if [ $kind = worst_slack ] && awk -v a="$flat_slack" -v b="$inside" 'BEGIN {exit !(a + 0 >= b + 0)}'; then
      note="  (flat worst inside a tile)"
    elif awk -v d="$difference" -v t="$tolerance" 'BEGIN {exit !(d + 0 > t + 0)}'; then
      fail "$corner $check $kind: the view reads $view_slack ps, flat timing $flat_slack ps ($difference ps)"
      note="  FAIL, over $tolerance ps"
    fi
    printf "%-6s %-6s %-13s %9s %9s %11s%s\n" $corner $check $kind "$view_slack" "$flat_slack" "$difference" \
      "$note" >> "$report"
  done
done
{
  echo
  for run in $runs; do
    for kind in top_to_tile tile_to_top tile_to_tile; do
      echo "view $run $kind: $(figure "$out/view_$run.figures" ${kind}_path | sed 's/ / -> /')"
    done
  done
  echo
  echo "view-flat above $tolerance ps fails: the view would then read a path better than it is"
} >> "$report"

echo
sed -n '/^func mode/,$p' "$report"
echo
echo "report: $report"
echo "seconds: $(($(date +%s) - started))" | tee -a "$report"
if [ "$failures" -ne 0 ]; then
  echo "FAIL: hand-off check, $failures failures" | tee -a "$report"
  exit 1
fi
echo "PASS: hand-off views of $levels agree" | tee -a "$report"
