#!/usr/bin/env bash
# Targets outside sign-off

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Databases to judge
results=${RESULTS:-$root/build/flow/results/asap7/tcu/base}
export PLACED_ODB=${PLACED_ODB:-$results/3_5_place_dp.odb}
export FINAL_ODB=${FINAL_ODB:-$results/6_final.odb}
export CLOCK_ODB=${CLOCK_ODB:-$FINAL_ODB}

# The scripts run in a work folder of their own, so that the flow's results are
# only read.
work=${TARGETS_WORK:-$root/build/targets/work}
reports=$work/reports/asap7/tcu/base
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Run one script in the flow's environment
passed=0
failed=()
run() {
  local name=$1
  local script=$2
  echo "targets: running $name"
  if make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
      WORK_HOME="$work" DESIGN_JSON="$root/design.json" NUM_CORES="${NUM_CORES:-4}" \
      run RUN_SCRIPT="$root/flow/$script.tcl" RUN_LOG_NAME_STEM="$name"; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
}

run check_utilization check_utilization
run check_vt check_vt
for corner in slow fast; do
  CLOCK_CORNER=$corner CLOCK_REPORT=$reports/clock_tree_$corner.rpt \
    run "clock_tree_$corner" report_clock_tree
done

# Summary
if [ ${#failed[@]} -gt 0 ]; then
  echo "targets: $passed passed, ${#failed[@]} failed (${failed[*]})"
  exit 1
fi
echo "targets: $passed passed, 0 failed"
