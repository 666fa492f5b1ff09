#!/usr/bin/env bash
# Banned cells in a database and netlist

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 3 ]; then
  echo "usage: $0 BANNED_LIST DATABASE.odb NETLIST.v"
  echo "check_banned: FAIL wrong arguments"
  exit 2
fi
list=$1
database=$2
netlist=$3

# Check the inputs
for path in "$list" "$database" "$netlist"; do
  if [ ! -f "$path" ] || [ ! -r "$path" ]; then
    echo "check_banned: FAIL $path cannot be read"
    exit 1
  fi
done
names=$(grep -cv '^[[:space:]]*\(#.*\)\?$' "$list")
if [ "$names" -eq 0 ]; then
  echo "check_banned: FAIL $list names no master"
  exit 1
fi
for tool in openroad python3; do
  if ! command -v $tool >/dev/null; then
    echo "check_banned: FAIL $tool is not on PATH"
    exit 1
  fi
done
echo "check_banned: $names banned masters in $list"

# Run one side and keep its verdict
# A side passes only on exit code 0 and its own PASS line, so a helper that stops
# early without an error code still fails.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=()
judge() {
  local side=$1
  local status=$2
  if [ "$status" -eq 0 ] && grep -q "^$side: PASS" "$log"; then
    echo "check_banned: $side passed"
  else
    echo "check_banned: $side failed with exit status $status"
    failed+=("$side")
  fi
}

echo "check_banned: checking database $database"
BANNED_LIST=$list BANNED_ODB=$database timeout 900 \
  openroad -no_init -no_splash -threads 4 -exit "$here/banned_in_database.tcl" 2>&1 | tee "$log"
judge database $?

echo "check_banned: checking netlist $netlist"
timeout 900 python3 "$here/banned_in_netlist.py" "$list" "$netlist" 2>&1 | tee "$log"
judge netlist $?

# Summary
if [ ${#failed[@]} -gt 0 ]; then
  echo "check_banned: FAIL in ${failed[*]}"
  exit 1
fi
echo "check_banned: PASS"
