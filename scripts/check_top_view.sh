#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
handoff=${HANDOFF:-$build/handoff}
out=${OUT:-$build/top_view_check}
mkdir -p "$out" || exit 1
rm -f "$out"/*.slacks "$out"/*.log "$out"/*.rpt "$out"/ports_*.txt "$out"/sge_top_view_*.v "$out/report.txt" \
  "$out/top_view.figures"
report=$out/report.txt
figures=$out/top_view.figures
started=$(date +%s)

# the view may read a port at most 2 ps better than the netlist, as in the tile's hand-off check
tolerance=2.0

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta > /dev/null || fail "sta is not on the path"
for file in "$handoff/sge_top/sge_top.v" "$handoff/sge_top/sge_top.spef" "$handoff/sge_top/sge_top_slow.lib" \
    "$handoff/sge_top/sge_top_fast.lib" "$build/sge_top/views/sge_tile_slow.lib" \
    "$build/sge_top/views/sge_tile_fast.lib" constraints/sge_top.func.sdc; do
  [ -s "$file" ] || fail "missing $file"
done
[ "$failures" -eq 0 ] || exit 1

{
  echo "sge_top: the hand-off liberty view against the block's netlist, port by port"
  echo
  echo "reference: $handoff/sge_top/sge_top.v with $handoff/sge_top/sge_top.spef, the tile's views in"
  echo "  $build/sge_top/views, fakeram_256x64 and the L and SL cells of the kit"
  echo "view: $handoff/sge_top/sge_top_<corner>.lib in a one-instance wrapper"
  echo "constraints in both: core_clk and pclk at their ports with the periods of constraints/sge_top.func.sdc,"
  echo "  propagated, on-chip variation, derates 0.95 and 1.05 on cell and net delays (0.90 and 1.10 on the"
  echo "  memories of the reference), scan_en at 0, input delay 300 ps (500 ps for hold at SS) and output"
  echo "  delay 0 ps against each port's clock, BUFx4_ASAP7_75t_L at every input, 5 fF at every output, no"
  echo "  hold on the resets; setup and hold at both corners"
  echo
} > "$report"

# both analyses at both checks of each corner, each in a session of its own, side by side
pairs="slow_setup slow_hold fast_hold fast_setup"
runs=()
for pair in $pairs; do
  IFS=_ read -r corner check <<< "$pair"
  for analysis in reference view; do
    run=${analysis}_$pair
    # A folder of an earlier run's reference slacks (REFERENCE) spares the reference analyses, which
    # read the netlist and not the view: the broken-view cases use it.
    if [ $analysis = reference ] && [ -n "${REFERENCE:-}" ]; then
      cp "$REFERENCE/$run.slacks" "$out/$run.slacks" || fail "$run: no reference slacks in $REFERENCE"
      continue
    fi
    ANALYSIS=$analysis CORNER=$corner CHECK=$check BUILD=$build HANDOFF=$handoff OUT=$out timeout 3600 \
      sta -no_init -no_splash -threads 2 -exit scripts/check_top_view.tcl > "$out/$run.log" 2>&1 &
    runs+=("$run:$!")
  done
done
for entry in "${runs[@]}"; do
  run=${entry%%:*}
  log=$out/$run.log
  status=0
  wait "${entry##*:}" || status=$?
  if [ "$status" -ne 0 ]; then
    fail "$run: sta ended with status $status, see $log"
    grep -m 5 -E '^(Error|Warning)' "$log"
  elif grep -q -E '^(Error|Warning)' "$log"; then
    # every warning counts, because a port, net or pin that the constraints or SPEF miss is only a warning
    fail "$run: sta reported errors or warnings, see $log"
    grep -m 5 -E '^(Error|Warning)' "$log"
  fi
done
for pair in $pairs; do
  for analysis in reference view; do
    [ -s "$out/${analysis}_$pair.slacks" ] || fail "${analysis}_$pair: no slacks in $out/${analysis}_$pair.slacks"
  done
done
if [ "$failures" -ne 0 ]; then
  echo "FAIL: top view check, $failures failures" | tee -a "$report"
  exit 1
fi

# view against reference, port by port
classes="input_core_clk input_pclk output_core_clk output_pclk"
printf "%-6s %-5s %-15s %5s %9s %9s %9s %5s  %s\n" corner check class ports max mean min over "max at" >> "$report"
echo "tolerance $tolerance" > "$figures"
unmatched=""
for pair in $pairs; do
  IFS=_ read -r corner check <<< "$pair"
  ports=$out/ports_$pair.txt
  results=$(awk -v tolerance="$tolerance" -v ports="$ports" '
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
    FNR == 1 { file++ }
    NF != 7 { print "fail", FILENAME ": unparsed line \"" $0 "\""; next }
    file == 1 { reference[$1] = $0; order[++count] = $1; next }
    { view[$1] = $0 }
    END {
      printf "%-16s %-7s %-9s %9s %9s %9s  %s\n", "port", "dir", "clock", "reference", "view", "difference", \
        "other end in the reference" > ports
      for (i = 1; i <= count; i++) {
        name = order[i]
        split(reference[name], r)
        if (!(name in view)) { print "fail", "port", name, "has no match in the view"; continue }
        split(view[name], v)
        delete view[name]
        if (r[2] != v[2] || r[3] != v[3]) {
          print "fail", "port", name, "is", r[2], r[3], "in the reference,", v[2], v[3], "in the view"
          continue
        }
        if (r[3] == "clock" || r[3] == "case") continue
        if (r[4] == "none" || r[4] == "false" || v[4] == "none" || v[4] == "false") {
          if (r[4] != v[4]) print "fail", "port", name, "has slack", r[4], "in the reference,", v[4], "in the view"
          else print "untimed", name, r[4]
          continue
        }
        if (!number(r[4]) || !number(v[4])) { print "fail", "port", name, "slacks", r[4], "and", v[4], "are not numbers"; continue }
        if (r[5] != v[5] || r[6] != v[6]) {
          print "fail", "port", name, "times", r[5], "to", r[6], "in the reference,", v[5], "to", v[6], "in the view"
          continue
        }
        if (r[4] < 0) print "fail", "port", name, "has a negative reference slack", r[4], "ps under the neutral constraints"
        difference = v[4] - r[4]
        class = r[2] "_" r[3]
        printf "%-16s %-7s %-9s %9.1f %9.1f %+9.1f  %s\n", name, r[2], r[3], r[4], v[4], difference, r[7] > ports
        total[class]++
        sum[class] += difference
        if (!(class in max) || difference > max[class]) { max[class] = difference; worst[class] = name }
        if (!(class in min) || difference < min[class]) min[class] = difference
        if (difference > tolerance) over[class]++
      }
      for (name in view) print "fail", "port", name, "of the view has no match in the reference"
      for (class in total) printf "class %s %d %+.1f %+.1f %+.1f %d %s\n", class, total[class], max[class], \
        sum[class] / total[class], min[class], over[class], worst[class]
    }' "$out/reference_$pair.slacks" "$out/view_$pair.slacks")
  if [ $? -ne 0 ] || [ -z "$results" ]; then
    fail "$corner: the slacks in $out could not be compared"
    continue
  fi

  # unmatched or unparsed ports, at most ten a corner on the screen
  problems=$(grep '^fail ' <<< "$results" | cut -d' ' -f2-)
  if [ -n "$problems" ]; then
    fail "$corner $check: $(wc -l <<< "$problems") ports unmatched, unparsed or with a negative reference slack"
    head -10 <<< "$problems"
    unmatched+=$(sed "s/^/$corner $check: /" <<< "$problems")$'\n'
  fi

  untimed=$(grep '^untimed ' <<< "$results")
  echo "${pair}_untimed $(grep -c . <<< "$untimed")" >> "$figures"

  for class in $classes; do
    read -r ports_in_class max mean min over worst < <(awk -v class="$class" '$1 == "class" && $2 == class {
      print $3, $4, $5, $6, $7, $8}' <<< "$results")
    if ! [[ ${ports_in_class:-} =~ ^[0-9]+$ && $max =~ ^[-+][0-9]+\.[0-9]$ && $mean =~ ^[-+][0-9]+\.[0-9]$ ]]; then
      fail "$corner $check ${class/_/ }: no timed ports to compare"
      continue
    fi
    note=""
    if [ "$over" -gt 0 ]; then
      fail "$corner $check ${class/_/ }: the view reads $over of $ports_in_class ports more than $tolerance ps better than the reference, up to $max ps at $worst"
      note="  FAIL"
    fi
    printf "%-6s %-5s %-15s %5s %9s %9s %9s %5s  %s%s\n" $corner $check "${class/_/ }" "$ports_in_class" "$max" \
      "$mean" "$min" "$over" "$worst" "$note" >> "$report"
    {
      echo "${corner}_${check}_${class}_ports $ports_in_class"
      echo "${corner}_${check}_${class}_max $max"
      echo "${corner}_${check}_${class}_mean $mean"
      echo "${corner}_${check}_${class}_min $min"
      echo "${corner}_${check}_${class}_over $over"
      echo "${corner}_${check}_${class}_port $worst"
    } >> "$figures"
  done
done

{
  [ -z "$unmatched" ] || printf "\n%s" "$unmatched"
  echo
  echo "view-reference in ps, by port bit; over $tolerance ps fails: the view would then read a port better than it is"
  for pair in $pairs; do
    echo "${pair/_/ }: no path in either analysis (no register behind the port, or the resets' false hold):"
    awk '$4 == "none" || $4 == "false" {printf " %s", $1} END {print ""}' "$out/reference_$pair.slacks" | fold -s -w 100
  done
  echo "ports: $(for pair in $pairs; do printf '%s ' "$out/ports_$pair.txt"; done)"
} >> "$report"

echo
sed -n '/^corner /,$p' "$report"
echo
echo "report: $report"
echo "seconds: $(($(date +%s) - started))" | tee -a "$report"
echo "failures $failures" >> "$figures"
if [ "$failures" -ne 0 ]; then
  echo "FAIL: top view check, $failures failures" | tee -a "$report"
  exit 1
fi
echo "PASS: the view of sge_top reads no port more than $tolerance ps better than its netlist" | tee -a "$report"
