#!/bin/bash
# Writes a copy of the patched sources in which the output stage holds each
# clip for one core_clk cycle only, so that a ctl_clk edge misses a clip
# flagged at the core edge before the previous one.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
file=$copy/rtl/ddc_output_stage.sv
pair="assign clip_flags = {clip_late, clip_seen};"
grep -qF "$pair" "$file" || { echo "the pair of clip flags was not found in $file"; exit 1; }
sed -i "s/assign clip_flags = {clip_late, clip_seen};/assign clip_flags = {1'b0, clip_seen};/" "$file"
! grep -qF "$pair" "$file" || { echo "the pair of clip flags is still in $file"; exit 1; }
echo "the output stage in $copy holds each clip for one core_clk cycle"
