#!/bin/bash
# patch_copy.sh [--allow-offset] OUT PATCH..: a copy of rtl/ and tb/ in OUT with the patches applied in order
set -euo pipefail

allow_offset=0
if [[ ${1:-} == --allow-offset ]]; then
  allow_offset=1
  shift
fi
out=$1
shift
[[ $# -gt 0 ]] || { echo "patch_copy.sh: no patch given" >&2; exit 1; }

# The copy is patched aside and moved into place only when every hunk applied exactly
work=$out/patching
rm -rf "$out/rtl" "$out/tb" "$out/patch.log" "$work"
mkdir -p "$work/rtl" "$work/tb"
cp rtl/*.sv "$work/rtl/"
cp tb/*.sv "$work/tb/"

for patch_file in "$@"; do
  echo "patch: $patch_file" >> "$work/patch.log"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$work" -i "$PWD/$patch_file" >> "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "patch_copy.sh: $patch_file does not apply" >&2
    rm -rf "$work"
    exit 1
  fi
done

# A hunk placed by fuzz, or at an offset where none is allowed, means a stale patch.
# An offset is allowed on the locked RTL for a patch made on a copy that an earlier patch had lengthened.
stale='fuzz'
[[ $allow_offset == 1 ]] || stale='offset\|fuzz'
if grep -q -i "$stale" "$work/patch.log"; then
  cat "$work/patch.log"
  echo "patch_copy.sh: a patch no longer fits exactly" >&2
  rm -rf "$work"
  exit 1
fi

mv "$work/rtl" "$work/tb" "$out/"
mv "$work/patch.log" "$out/patch.log"
rm -rf "$work"
sed 's/^/  /' "$out/patch.log"
