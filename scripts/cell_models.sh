#!/bin/bash
# The kit models only the RVT cells. The LVT and SLVT cells behave alike, so
# they get copies under their own names. Every model file repeats the same
# primitives, which are kept once.
set -euo pipefail
stdcell=$1
output=$2

files=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
[ -r "${files[0]}" ] || { echo "no RVT cell models in $stdcell"; exit 1; }
awk '/^primitive/ && !seen[$2]++ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' "${files[@]}" > "$output"
for flavour in R L SL; do
  for file in "${files[@]}"; do
    awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
  done
done >> "$output"
