#!/bin/bash
# Each case breaks a copy of a built database, and the check that should catch it must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${OUT:-$build/check_cases}
openroad=(openroad -no_init -no_splash -threads 2 -exit)
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in sge_tile/floorplan.odb sge_tile/place.odb sge_tile/final.odb sge_top/floorplan.odb sge_top/place.odb \
    sge_top/final.odb; do
  [ -f "$build/$file" ] || fail "missing $build/$file"
done

# a build tree of links to the real databases, with one of them replaced by the broken copy
copy_tree() {
  local tree=$1
  mkdir -p "$tree/sge_tile" "$tree/sge_top"
  for file in floorplan.odb place.odb final.odb; do
    ln -s "$(realpath "$build/sge_tile/$file")" "$tree/sge_tile/$file"
    ln -s "$(realpath "$build/sge_top/$file")" "$tree/sge_top/$file"
  done
}

# case name, the level and database it breaks, the check and the line it must print
run_case() {
  local name=$1 level=$2 database=$3 check=$4 expected=$5
  local tree=$out/$name
  copy_tree "$tree"
  rm "$tree/$level/$database"
  local variable routed=0
  case $database in
    floorplan.odb) variable=FLOORPLAN ;;
    place.odb) variable=PLACED ;;
    final.odb) variable=FINAL; routed=1 ;;
  esac
  env "$variable=$build/$level/$database" BROKEN="$tree/$level/$database" \
    "${openroad[@]}" "tests/cases/$check/$name.tcl" > "$tree/break.log" 2>&1 || fail "$name: the case script failed, see $tree/break.log"
  [ -f "$tree/$level/$database" ] || fail "$name: no broken database written"
  local status=0
  case $check in
    check_floorplan) BUILD=$tree LEVELS="sge_tile sge_top" ROUTED=$routed "${openroad[@]}" scripts/check_floorplan.tcl > "$tree/check.log" 2>&1 || status=$? ;;
    check_slvt) BUILD=$tree "${openroad[@]}" scripts/check_slvt.tcl > "$tree/check.log" 2>&1 || status=$? ;;
  esac
  if [ "$status" -eq 0 ]; then
    fail "$name: $check passed on the broken copy, see $tree/check.log"
  fi
  grep -q "^FAIL $expected" "$tree/check.log" || fail "$name: $check failed without 'FAIL $expected', see $tree/check.log"
  echo "$name: $(grep -m1 "^FAIL $expected" "$tree/check.log")"
}

run_case pin_side sge_top place.odb check_floorplan "sge_top pin sides"
run_case sram_orientation sge_top place.odb check_floorplan "sge_top macros"
run_case tile_rows sge_tile floorplan.odb check_floorplan "sge_tile utilization"
run_case swap_to_slvt sge_tile final.odb check_slvt "sge_tile"
run_case port_cell_far sge_tile final.odb check_floorplan "sge_tile port wires"
echo "PASS: every broken copy fails its check"
