#!/bin/sh
# Write the hash of the named files (and of the extra words in STAMP_EXTRA) to OUT,
# touching OUT only when it changes, so that make redoes a stage on content alone.
set -eu
out=$1
shift
mkdir -p "$(dirname "$out")"
new=$(mktemp)
for file in "$@"; do
  sha256sum "$file"
done > "$new"
printf '%s\n' "${STAMP_EXTRA:-}" >> "$new"
if [ -f "$out" ] && cmp -s "$new" "$out"; then
  rm -f "$new"
else
  mv "$new" "$out"
fi
