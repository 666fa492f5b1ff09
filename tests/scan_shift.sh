#!/bin/bash
# Scan shift simulation of the tag check unit netlist
# Usage: tests/scan_shift.sh [--work DIR] [NETLIST [LISTING]]
# A copy of the netlist under build/ with one .SI pin tied to 1'b0 must fail.
set -uo pipefail

results=build/flow/results/asap7/tcu/base
work=build/scan_shift/run
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    -*) echo "scan_shift: unknown option $1"; exit 2 ;;
    *) arguments+=("$(realpath -m "$1")"); shift ;;
  esac
done
[ ${#arguments[@]} -le 2 ] || { echo "scan_shift: more than two files given"; exit 2; }
work=$(realpath -m "$work")
cd "$(dirname "$0")/.."
netlist=${arguments[0]:-$results/6_final.v}
listing=${arguments[1]:-$results/scan_chains_tree.txt}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1200}
started=$SECONDS

fail() {
  echo "scan_shift: FAIL after $(( SECONDS - started )) s: $1"
  exit 1
}

# Check the inputs and tools
for file in "$netlist" "$listing"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
for tool in yosys python3 iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift: netlist $netlist"
echo "scan_shift: listing $listing"

# Build the standard cell models from the typical Liberty files
# The clock gate has no function in Liberty, so it is modelled in tests/scan_shift/models.v.
libraries=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT SRAM; do
    found=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$found" ] || fail "no Liberty file for $family $vt"
    libraries+=("read_liberty -ignore_miss_func $found;")
  done
done
echo "scan_shift: reading ${#libraries[@]} Liberty files"
timeout 300 yosys -q -l "$work/cells.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "cell models not built, see $work/cells.log"

# Match the listing against the netlist and write the bench
timeout 300 python3 tests/scan_shift/generate.py --netlist "$netlist" --listing "$listing" \
  --models "$work/cells.v" tests/scan_shift/models.v --out "$work" || fail "no bench for this netlist"

# Compile
echo "scan_shift: compiling with iverilog"
timeout 900 iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_bench -I "$work" \
  "$work/cells.v" tests/scan_shift/models.v "$work/cell_wrappers.v" "$netlist" tests/scan_shift/bench.sv \
  > "$work/compile.log" 2>&1 || { head -40 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
[ ! -s "$work/compile.log" ] || { head -40 "$work/compile.log"; fail "compiler messages in $work/compile.log"; }

# Simulate
echo "scan_shift: simulating"
timeout "$time_limit" stdbuf -oL vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"

# Summarize
unexpected=$(grep -v -E '^(scan_shift: |SCAN SHIFT (PASS|FAIL): |[^ ]+: \$finish called at )' "$work/sim.log" | head -1)
[ -z "$unexpected" ] || fail "unparsed simulator line: $unexpected"
verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$work/sim.log")
[ "$(echo "$verdict" | grep -c .)" -eq 1 ] || fail "simulation ended without one verdict"
if [[ $verdict =~ ^SCAN\ SHIFT\ PASS:\ ([0-9]+)\ chains ]]; then
  echo "scan_shift: $(( SECONDS - started )) s"
  echo "scan_shift: ${BASH_REMATCH[1]} passed, 0 failed"
  exit 0
elif [[ $verdict =~ ^SCAN\ SHIFT\ FAIL:\ ([0-9]+)\ of\ ([0-9]+)\ chains ]]; then
  echo "scan_shift: $(( SECONDS - started )) s"
  echo "scan_shift: $(( BASH_REMATCH[2] - BASH_REMATCH[1] )) passed, ${BASH_REMATCH[1]} failed"
  exit 1
fi
fail "unparsed verdict: $verdict"
