#!/bin/bash
# writes eco/first_fault.patch from a changed copy of rtl/, tb/ and model/ (the folder given)
set -euo pipefail
cd "$(dirname "$0")/.."

changed=${1:?usage: eco/make_patch.sh FOLDER holding the changed rtl/, tb/ and model/}
for part in rtl tb model; do
  [ -d "$changed/$part" ] || { echo "FAIL: $changed/$part is missing"; exit 1; }
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r rtl tb model "$work/a/"
cp -r "$changed/rtl" "$changed/tb" "$changed/model" "$work/b/"
find "$work" -name __pycache__ -prune -exec rm -rf {} +

status=0
(cd "$work" && diff -ruN a b) > "$work/patch" || status=$?
[ "$status" -eq 1 ] || { echo "FAIL: diff found no change or failed ($status)"; exit 1; }
sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' "$work/patch" > eco/first_fault.patch
echo "eco/first_fault.patch: $(grep -c '^+++ ' eco/first_fault.patch) files"
