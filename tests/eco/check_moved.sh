#!/usr/bin/env bash
# Unchanged cells of the ECO in place

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 3 ]; then
  echo "usage: $0 START_ODB END_ODB CHANGE_LIST"
  echo "check_moved: FAIL wrong arguments"
  exit 2
fi
if ! command -v openroad >/dev/null; then
  echo "check_moved: FAIL openroad is not on PATH"
  exit 1
fi

# Compare in one session
# The verdict is read from the last line as well as the exit code, so that a
# session that stops early without an error code still fails.
echo "check_moved: comparing $2 with $1"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
START_ODB=$1 END_ODB=$2 CHANGES=$3 timeout 900 openroad -no_init -no_splash -threads 1 -exit "$here/check_moved.tcl" 2>&1 | tee "$log"
status=$?
if [ $status -ne 0 ]; then
  echo "check_moved: FAIL with exit status $status"
  exit 1
fi
if ! tail -n 1 "$log" | grep -q '^check_moved: PASS'; then
  echo "check_moved: FAIL no verdict from openroad"
  exit 1
fi
