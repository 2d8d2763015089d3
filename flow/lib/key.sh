#!/usr/bin/env bash
# Stage key: a hash of the contents of the named files and of the other
# words given (settings). The key file is rewritten only when the hash
# changes, so make sees a new date exactly when some input content changed.
#   key.sh KEY_FILE ITEM...
set -euo pipefail
key_file=$1
shift
new_key=$(
  for item in "$@"; do
    if [ -f "$item" ]; then
      printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
    else
      printf 'word %s\n' "$item"
    fi
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$new_key" ]; then
  echo "$new_key" > "$key_file"
  echo "inputs changed: $(basename "$key_file" .key)"
fi
