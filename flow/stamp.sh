#!/bin/sh
# Stage stamp by content

set -eu

# Read the stamp file, the upstream stamp, the config sections and the input files
stamp=$1
upstream=$2
sections=$3
shift 3

# Hash each input on a line of its own
# A section of flow/config.mk runs from its label, a line of one or two words after
# a blank line, to the next label.
manifest=$(
  if [ -n "$upstream" ]; then
    echo "upstream $(sha256sum < "$upstream" | cut -c1-16)"
  fi
  for section in $sections; do
    digest=$(awk -v name="$section" '
      previous == "" && /^# [A-Z][a-z]*( [a-z]+)?$/ { active = (index($0, "# " name) == 1) }
      active { print }
      { previous = $0 }
    ' flow/config.mk | sha256sum | cut -c1-16)
    echo "section $section $digest"
  done
  echo "extra $(printf '%s' "${STAMP_EXTRA:-}" | sha256sum | cut -c1-16)"
  for file in "$@"; do
    echo "file $file $(sha256sum < "$file" | cut -c1-16)"
  done
)

# Rewrite the stamp only when a line differs, and show the lines that did
mkdir -p "$(dirname "$stamp")"
name=$(basename "$stamp" .hash)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$manifest" ]; then
  echo "stamp: $name unchanged"
else
  echo "stamp: $name changed, stage will run"
  if [ -f "$stamp" ]; then
    echo "$manifest" | grep -vxF -f "$stamp" | sed 's/^/stamp:   /' || true
  fi
  echo "$manifest" > "$stamp"
fi
