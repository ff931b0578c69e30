#!/bin/bash
# The route's mend (mend.tcl): up to five rounds of check, pin access, route and splice, from the
# spliced design eco1_restored to eco1_mended. A round with no marker between a routed net and another
# net ends it. Markers that remain after the last round are reported and left to the sign-off.
# Usage: BLOCK=sge_top_eco1 BUILD=build OPENROAD="openroad ..." ROUTE_THREADS=N flow/sge_top_eco1/mend.sh
set -euo pipefail
eco=$BUILD/$BLOCK
reports=$eco/reports
rounds=5

stage() {
  MEND_STEP=$1 MEND_IN=$2 MEND_OUT=$3 $OPENROAD -log $eco/$3.$1.log flow/sge_top_eco1/mend.tcl
}

rm -f $eco/eco1_mend_* $reports/eco1_mend_*
current=eco1_restored
for round in $(seq 1 $rounds); do
  out=eco1_mend_$round
  stage check $current $out
  count=$(wc -l < $reports/$out.markers)
  if [ "$count" -eq 0 ]; then
    break
  fi
  stage access $current $out
  timeout -k 60 3600 env MEND_STEP=route MEND_IN=$current MEND_OUT=$out $OPENROAD -log $eco/$out.route.log \
    flow/sge_top_eco1/mend.tcl
  SPLICE_INTO=$current SPLICE_FROM=${out}_routed SPLICE_NETS=$reports/$out.nets SPLICE_OUT=$out \
    openroad -python -no_init -no_splash flow/sge_top_eco1/restore.py > $eco/$out.splice.log 2>&1 \
    || { tail -5 $eco/$out.splice.log; exit 1; }
  tail -1 $eco/$out.splice.log
  current=$out
done
if [ "$count" -ne 0 ]; then
  out=eco1_mend_final
  stage check $current $out
  count=$(wc -l < $reports/$out.markers)
fi
echo "mend: $count markers between a routed net and another net remain in $current (reports/$out.markers)"
cp $eco/$current.odb $eco/eco1_mended.odb
