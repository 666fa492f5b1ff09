#!/bin/bash
# Sustained workload at the smallest and the largest allowed replay depth.
# Usage: tests/depth_sweep.sh [DEPTH]...   (default 16 48)
# The bench is built with TCU_REPLAY_DEPTH defined, which sets REPLAY_DEPTH on
# its instance of tcu, and its workload and replay runs must pass at 3.00
# checks a cycle.
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
status=0

depths=${*:-16 48}
for depth in $depths; do
  out=build/depth_sweep/depth_$depth
  mkdir -p $out
  echo "depth_sweep: building the bench at REPLAY_DEPTH $depth"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    +define+TCU_REPLAY_DEPTH=$depth --top-module tcu_tb -Mdir $out/obj \
    tests/cell_models.sv $files tb/tcu_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

  for test in workload replay; do
    $out/obj/Vtcu_tb +test=$test +seed=$depth +period_ns=1.111 > $out/$test.log 2>&1 || true
    verdict=$(grep -v "^- " $out/$test.log | tail -n 1)
    reported=$(sed -n 's/.*PARAMS gives REPLAY_DEPTH \([0-9]*\).*/\1/p' $out/$test.log | head -n 1)
    echo "depth_sweep: depth $depth, $test: $verdict, PARAMS depth ${reported:-none}"
    if [ "$verdict" != "BENCH PASS" ] || [ "${reported:-0}" != "$depth" ]; then
      grep "^ERROR" $out/$test.log | head -5 || true
      status=1
    fi
  done

  figure=$(sed -n 's/^FIGURE checks_per_cycle //p' $out/workload.log)
  echo "depth_sweep: depth $depth sustains ${figure:-no figure} checks a cycle"
  if [ "${figure:-0}" != "3.00" ]; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "depth_sweep: FAIL"
  exit 1
fi
echo "depth_sweep: PASS"
