#!/bin/sh
# Rewrite a stamp only when the hash of its inputs changes, so make redoes a
# stage on new content and not on a new time.
# usage: stamp_inputs.sh STAMP FILE.. (settings in $STAMP_SETTINGS)
set -e
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp_inputs: missing input $file" >&2
    exit 1
  fi
  sha256sum "$file"
done > "$new"
printf 'settings %s\n' "$(printf '%s' "$STAMP_SETTINGS" | sha256sum | cut -c1-64)" >> "$new"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
cp "$new" "$stamp"
echo "stamp_inputs: $stamp changed"
