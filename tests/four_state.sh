#!/bin/bash
# Four-state reset check of the tag check unit in Icarus Verilog.
# Usage: tests/four_state.sh [--design JSON] [--out DIR] [--replace FILE]...
# Each --replace FILE stands in for the RTL file of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

replacements=()
design=design.json
out=build/four_state
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) replacements+=("$2"); shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "four_state: unknown argument $1"; exit 2 ;;
  esac
done

# Take the RTL files from the design file
[ -f "$design" ] || { echo "four_state: $design is missing"; exit 1; }
echo "four_state: RTL files from $design"
files=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); do
  for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "four_state: $file replaced by $replacement"
      file=$replacement
    fi
  done
  files+=("$file")
done

mkdir -p $out
echo "four_state: compiling ${#files[@]} RTL files with iverilog -g2012"
iverilog -g2012 -o $out/sim.vvp -s tcu_four_state_tb tests/cell_models.sv "${files[@]}" tests/four_state_tb.sv \
  > $out/compile.log 2>&1 || { grep -v "sorry: constant selects" $out/compile.log; echo "four_state: compile failed"; exit 1; }

echo "four_state: simulating"
vvp -n $out/sim.vvp > $out/sim.log 2>&1 || true
cat $out/sim.log
if ! grep -qx "FOUR-STATE PASS" $out/sim.log || grep -q "FOUR-STATE FAIL" $out/sim.log; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
