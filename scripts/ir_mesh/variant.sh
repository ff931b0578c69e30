#!/bin/bash
# One supply mesh variant of the top for a static drop comparison:
#   W (strap width, um), P8 and P9 (pitch of each net's straps on M8 and M9, um),
#   ROWS (cut rows of the M5-M8 stacks in the strips and channels, 0 for no limit),
#   TROWS (cut rows over the tiles, default ROWS).
# It rebuilds the mesh on IN (default the top's final database), writes the feed points at the
# assumed bump pads for that mesh, and runs the sign-off's drop check alone into OUT_DIR/run_NAME.
set -euo pipefail
cd "$(dirname "$0")/../.."
name=$1
build=${BUILD:-build}
dir=${OUT_DIR:-$build/ir_mesh}
mkdir -p "$dir"
IN=${IN:-$build/sge_top/final.odb} OUT=$dir/$name.odb \
  openroad -no_init -no_splash -threads 3 -exit scripts/ir_mesh/variant.tcl > "$dir/$name.log" 2>&1
ODB=$dir/$name.odb OUTPUT=$dir/$name.sources.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl > "$dir/$name.sources.log" 2>&1
sed -e "s#build/sge_top/final.odb#$dir/$name.odb#" -e "s#signoff/sge_top.sources.toml#$dir/$name.sources.toml#" \
  signoff/sge_top.toml > "$dir/$name.toml"
grep -q "$dir/$name.odb" "$dir/$name.toml" || { echo "FAIL: the configuration does not name $dir/$name.odb"; exit 1; }
signoff run "$dir/$name.toml" --only ir -j 3 --out "$dir/run_$name" > "$dir/$name.ir.txt" 2>&1 || true
grep -E "drop/" "$dir/$name.ir.txt" | sed "s/^/$name /"
grep -q "drop/VDD" "$dir/$name.ir.txt" && grep -q "drop/VSS" "$dir/$name.ir.txt" || { echo "FAIL: no drop figures in $dir/$name.ir.txt"; exit 1; }
