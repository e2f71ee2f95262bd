#!/bin/bash
# Writes a copy of the patched sources in which a write of 1 to STATUS bit 4
# wins over a clip that reaches the same ctl_clk edge, which the clip bench
# must refuse.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
file=$copy/rtl/ddc_regfile.sv
set_line="end else if (clip_flags\[0\] || clip_flags\[1\]) begin"
grep -q "$set_line" "$file" || { echo "the set of the clip flag was not found in $file"; exit 1; }
sed -i "s/$set_line/end else if ((clip_flags[0] || clip_flags[1]) \&\& !(register_write \&\& (index == REG_STATUS) \&\& cmd_wdata[4])) begin/" "$file"
! grep -q "$set_line" "$file" || { echo "the set of the clip flag is still in $file"; exit 1; }
echo "the register file in $copy lets a clear win over a new clip"
