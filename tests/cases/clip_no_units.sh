#!/bin/bash
# Writes a copy of the patched sources whose top gives MAC_UNITS no default,
# which the clip run script must refuse before it simulates.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
file=$copy/rtl/alkes_ddc.sv
grep -qE "^  parameter int MAC_UNITS = [0-9]+$" "$file" || { echo "the default of MAC_UNITS was not found in $file"; exit 1; }
sed -i -E "s/^  parameter int MAC_UNITS = [0-9]+$/  parameter int MAC_UNITS/" "$file"
! grep -qE "MAC_UNITS = [0-9]" "$file" || { echo "a default of MAC_UNITS is still in $file"; exit 1; }
echo "the top in $copy gives MAC_UNITS no default"
