#!/bin/bash
# Content stamp of a flow stage's inputs.
# Usage: stamp.sh STAMP FILE...  Writes the SHA-256 of each input's name and content to STAMP,
# and rewrites STAMP only when that list changes, so that make reruns a stage when the content
# of its inputs changes and not when a fresh checkout gives them new dates. A missing input
# stops the build.
set -euo pipefail
stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list"' EXIT
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input for $stamp" >&2
    exit 1
  fi
  printf "%s  %s\n" "$(sha256sum < "$input" | cut -d" " -f1)" "${input#"$PWD"/}" >> "$list"
done
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$list" "$stamp"; then
  exit 0
fi
if [ -f "$stamp" ]; then
  echo "stamp.sh: inputs of $(basename "$stamp" .inputs) changed:"
  diff "$stamp" "$list" | sed -n 's/^> /  /p' || true
fi
cp "$list" "$stamp"
