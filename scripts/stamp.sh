#!/bin/bash
# stamp.sh STAMP WORDS.. -- FILES..: rewrites STAMP only when the settings words or the contents of
# the files change, so that make redoes a stage by content and not by date.
set -euo pipefail
stamp=$1
shift
words=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  words+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
printf '%s\n' "${words[@]}" > "$new"
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
  sha256sum "$file" >> "$new"
done
mkdir -p "$(dirname "$stamp")"
if [[ -f $stamp ]] && cmp -s "$new" "$stamp"; then
  exit 0
fi
cp "$new" "$stamp"
