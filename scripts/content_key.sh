#!/bin/sh
# ============================================================================
# content_key.sh : rewrite a stage key only when its inputs' content changes
# ============================================================================

# A stage depends on its key file, so make redoes the stage when the content
# of an input changes and never because a fresh checkout gave new dates.

set -eu

key=$1
shift

mkdir -p "$(dirname "$key")"
new=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
  echo "$new" > "$key"
fi
