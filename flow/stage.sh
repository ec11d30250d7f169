#!/bin/bash
set -euo pipefail

# ARGUMENTS: stamp, log, inputs up to --, command
stamp=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The stamp holds a hash of the inputs' content and of the command line.
hash=$(
  for file in "${inputs[@]}"; do
    printf '%s\n' "$file"
    sha256sum < "$file"
  done | { cat; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "up to date: $(basename "$stamp" .stamp)"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "failed: $* (log in $log)"
  exit 1
fi
echo "done: $(basename "$stamp" .stamp) in $(( $(date +%s) - start )) s"
echo "$hash" > "$stamp"
