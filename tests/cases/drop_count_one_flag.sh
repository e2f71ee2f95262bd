#!/bin/bash
# Writes a copy of the patched sources in which the register file adds at most
# one drop per ctl_clk edge, which the drop count bench must refuse.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
file=$copy/rtl/ddc_regfile.sv
sum="2'(drop_flags\[0\]) + 2'(drop_flags\[1\])"
grep -q "$sum" "$file" || { echo "the sum of the two drop flags was not found in $file"; exit 1; }
sed -i "s/$sum/2'(drop_flags[0] | drop_flags[1])/" "$file"
! grep -q "$sum" "$file" || { echo "the sum of the two drop flags is still in $file"; exit 1; }
echo "the register file in $copy adds one drop flag per ctl_clk edge"
