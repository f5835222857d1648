#!/bin/sh
set -e
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
new=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
