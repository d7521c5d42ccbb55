#!/bin/sh
# Writes the content hash of the named files and of $STAMP_TEXT into the stamp
# file, leaving the file untouched while the hash stays the same.
set -e
stamp=$1
shift
hash=$( { printf '%s\n' "$STAMP_TEXT"; sha256sum "$@"; } | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
