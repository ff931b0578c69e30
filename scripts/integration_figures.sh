#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 0 ]; then
  echo "usage: [BUILD=build] [OUT=BUILD/integration/figures.txt] scripts/integration_figures.sh" >&2
  exit 2
fi
build=${BUILD:-build}
out=${OUT:-$build/integration/figures.txt}
work=${out%.*}_sessions
started=$(date +%s)

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

# inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad is not on the path"
handoff=$build/handoff/sge_top
spef=$handoff/sge_top.spef
spef_source="the sign-off extraction"
if [ ! -e "$spef" ]; then
  spef=$build/sge_top/eco.spef
  spef_source="the ECO's extraction, as $handoff/sge_top.spef is missing"
fi
fakeram=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
inputs=("$build/sge_top/final.odb" "$build/sge_top/final.v" "$spef" "$handoff/sge_top.lef")
for corner in slow typical fast; do
  inputs+=("$handoff/sge_top_$corner.lib" "$build/sge_top/views/sge_tile_$corner.lib")
done
inputs+=("$fakeram" constraints/sge_top.func.sdc /opt/signoff/sdc.tcl)
libraries=$(tclsh <<END
source flow/lib/platform.tcl
set build {$build}
set lib_dir \$build/lib
source flow/sge_top/setup.tcl
foreach corner {slow typical fast} {
  puts [join [liberty_files \$corner \$vts] \n]
}
puts [join [concat [cell_lefs \$vts] \$macro_lefs] \n]
END
) || fail "the cell libraries of flow/lib/platform.tcl could not be listed"
readarray -t -O ${#inputs[@]} inputs <<< "$libraries"
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot make $work"
rm -f "$out" "$work"/*.figures "$work"/*.log "$work"/*.sdc "$work/inputs.txt"
{
  echo "sge_top integration figures, $(date -u '+%Y-%m-%d %H:%M') UTC"
  echo
  echo "inputs (modification time UTC):"
  for file in "${inputs[@]}"; do
    echo "  $file  $(date -u -r "$file" '+%Y-%m-%d %H:%M')"
  done
  echo "parasitics: $spef, $spef_source"
  echo "timing: openroad, one corner a session, $build/sge_top/final.v with the parasitics above, the tile's views"
  echo "  and fakeram_256x64.lib as the macros' liberty, constraints/sge_top.func.sdc read as the flow reads it"
  echo "  (clock_tree_built 1, clocks propagated, on-chip variation)"
} > "$work/inputs.txt"

# one openroad session for the layout and one for each corner
for step in outline slow typical fast; do
  log=$work/$step.log
  echo "$step: openroad, log $log"
  status=0
  STEP=$step BUILD=$build WORK=$work FIGURES=$work/$step.figures SPEF=$spef HANDOFF=$handoff \
    BLOCK=sge_top TOP_THREADS=4 timeout 3600 \
    openroad -no_init -no_splash -threads 4 -exit scripts/integration_figures.tcl > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || grep -q -E '^(Error|\[ERROR)' "$log"; then
    grep -m 5 -E '^(Error|\[ERROR)' "$log" >&2
    fail "$step: openroad ended with status $status, see $log"
  fi
  # a name that the parasitics or the constraints miss is only a warning
  if grep -q -E '^(Warning|\[WARNING)' "$log"; then
    grep -m 5 -E '^(Warning|\[WARNING)' "$log" >&2
    fail "$step: openroad reported warnings, see $log"
  fi
  [ -s "$work/$step.figures" ] || fail "$step: no figures in $work/$step.figures"
done

if ! python3 scripts/integration_figures.py "$work" "$work/inputs.txt" > "$out.part"; then
  rm -f "$out.part"
  fail "no report, see $work"
fi
mv "$out.part" "$out"
cat "$out"
echo
echo "report: $out"
echo "seconds: $(($(date +%s) - started))"
