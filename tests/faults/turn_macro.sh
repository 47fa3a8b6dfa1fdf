#!/bin/bash
# Placed layout with u_eig1's memory turned half round (S, R180) from its planned N
set -euo pipefail
layout=${1:-build/place/3_place.def}

# sed -i writes a new file, so a copy that shares its data with the build is left alone
sed -i -E 's/^(\s*- u_eig1\.u_macro fakeram_256x64 \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) N ;$/\1 S ;/' $layout
turned=$(grep -cE '^\s*- u_eig1\.u_macro fakeram_256x64 \+ FIXED \( -?[0-9]+ -?[0-9]+ \) S ;$' $layout || true)
if [[ $turned -ne 1 ]]; then
  echo "turn_macro.sh: u_eig1.u_macro not found at N in $layout" >&2
  exit 1
fi
echo "turn_macro.sh: u_eig1.u_macro turned to S in $layout"
