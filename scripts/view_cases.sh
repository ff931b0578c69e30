#!/bin/bash
# Broken copies of the hand-off views, each of which check-handoff or check-top-view must fail in the
# class that it breaks: the checks at the other check of each corner (hold at SS, setup at FF) are seen
# to fail on a view that reads them too well.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
handoff=${HANDOFF:-$build/handoff}
out=${OUT:-$build/view_cases}
rm -rf "$out"
mkdir -p "$out" || exit 1

fail() {
  echo "FAIL: $*"
  exit 1
}

reference=${REFERENCE:-$build/top_view_check}
for pair in slow_setup slow_hold fast_hold fast_setup; do
  [ -s "$reference/reference_$pair.slacks" ] || fail "missing $reference/reference_$pair.slacks (run make check-top-view first)"
done
for level in sge_tile sge_top; do
  for corner in slow fast; do
    [ -s "$handoff/$level/${level}_$corner.lib" ] || fail "missing $handoff/$level/${level}_$corner.lib"
  done
done

# edit LIB in place: drop the early or late clock-to-output groups, or lower every value of one check
edit() {
  python3 - "$@" <<'END'
import re
import sys

path, action = sys.argv[1:3]
text = open(path).read()


def groups(text):
    """(start, end) of each timing() group, by its braces."""
    for match in re.finditer(r"\n[ \t]*timing\(\) \{", text):
        depth = 0
        for index in range(match.start() + 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1
                    break


if action in ("early", "late"):
    spans = [(start, end) for start, end in groups(text) if f'sdf_cond : "{action}";' in text[start:end]]
    for start, end in reversed(spans):
        text = text[:start] + text[end:]
    changed = len(spans)
else:
    check, lowered = action, 0
    spans = [(start, end) for start, end in groups(text) if f"timing_type : {check}_rising;" in text[start:end]]
    for start, end in reversed(spans):
        group = re.sub(r'values\(([^;]*)\);',
                       lambda match: "values(" + re.sub(r"-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?",
                                                        lambda number: f"{float(number.group(0)) - 10:.5f}",
                                                        match.group(1)) + ");",
                       text[start:end])
        text = text[:start] + group + text[end:]
    changed = len(spans)
if changed == 0:
    sys.exit(f"{path}: nothing to change for {action}")
open(path, "w").write(text)
print(f"{path}: {changed} groups changed ({action})")
END
}

# name, view file, edit, check script, the failure it must print
run_case() {
  local name=$1 file=$2 action=$3 check=$4 expected=$5
  local copy=$out/$name/handoff
  mkdir -p "$copy"
  cp -r "$handoff/sge_tile" "$handoff/sge_top" "$copy/"
  edit "$copy/$file" "$action" > "$out/$name/edit.log" 2>&1 || fail "$name: the edit failed, see $out/$name/edit.log"
  local status=0
  # the top's cases take the reference slacks of the build's own check-top-view run
  HANDOFF=$copy OUT=$out/$name/check REFERENCE=$reference "scripts/$check" > "$out/$name/check.log" 2>&1 || status=$?
  [ "$status" -ne 0 ] || fail "$name: $check passed on the broken copy, see $out/$name/check.log"
  grep -q "^FAIL: $expected" "$out/$name/check.log" ||
    fail "$name: $check failed without 'FAIL: $expected', see $out/$name/check.log"
  echo "$name: $(grep -m1 "^FAIL: $expected" "$out/$name/check.log")"
}

run_case tile_slow_late_only sge_tile/sge_tile_slow.lib early check_handoff.sh "slow hold tile_to_top"
run_case tile_fast_early_only sge_tile/sge_tile_fast.lib late check_handoff.sh "fast setup tile_to_top"
run_case top_slow_late_only sge_top/sge_top_slow.lib early check_top_view.sh "slow hold output core_clk"
run_case top_fast_early_only sge_top/sge_top_fast.lib late check_top_view.sh "fast setup output core_clk"
run_case top_slow_hold_lowered sge_top/sge_top_slow.lib hold check_top_view.sh "slow hold input core_clk"
run_case top_fast_setup_lowered sge_top/sge_top_fast.lib setup check_top_view.sh "fast setup input core_clk"
echo "PASS: every broken view fails its check"
