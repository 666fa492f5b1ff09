#!/usr/bin/env bash
# Frozen SRAM placement and power grid

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 2 ]; then
  echo "usage: $0 START_ODB END_ODB"
  echo "check_frozen_grid: FAIL wrong arguments"
  exit 2
fi
for path in "$1" "$2"; do
  if [ ! -r "$path" ]; then
    echo "check_frozen_grid: FAIL $path cannot be read"
    exit 1
  fi
done
if ! command -v openroad >/dev/null; then
  echo "check_frozen_grid: FAIL openroad is not on PATH"
  exit 1
fi

# Compare in one session
# The verdict is taken from the script's last line as well as the exit code, so a
# session that stops early without an error code still fails.
echo "check_frozen_grid: comparing $2 with $1"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
START_ODB=$1 END_ODB=$2 timeout 900 openroad -no_init -no_splash -threads 4 -exit "$here/check_frozen_grid.tcl" 2>&1 | tee "$log"
status=$?
if [ $status -ne 0 ]; then
  echo "check_frozen_grid: FAIL with exit status $status"
  exit 1
fi
if ! grep -q '^check_frozen_grid: PASS' "$log"; then
  echo "check_frozen_grid: FAIL no verdict from openroad"
  exit 1
fi
