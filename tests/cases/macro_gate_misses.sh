#!/bin/bash
# Writes a copy of the patched sources in which the gate of every 128x64 SRAM
# is enabled only at odd addresses, so that it misses accesses at even ones.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
file=$copy/rtl/ddc_sram_128x64.sv
term="assign clock_enable = ce;"
grep -qF "$term" "$file" || { echo "the gate enable was not found in $file"; exit 1; }
sed -i "s/assign clock_enable = ce;/assign clock_enable = ce \&\& addr[0];/" "$file"
! grep -qF "$term" "$file" || { echo "the gate enable is still in $file"; exit 1; }
echo "the 128x64 SRAM gates in $copy pass only accesses at odd addresses"
