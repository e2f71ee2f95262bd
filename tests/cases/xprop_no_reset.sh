#!/bin/bash
# Writes a copy of the sources in which the s_axil_bvalid register has lost
# its reset, which the four-state reset run must refuse.
set -euo pipefail
cd "$(dirname "$0")/../.."
copy=$1

rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl models "$copy"/
file=$copy/rtl/ddc_axil_slave.sv
before=$(grep -c "s_axil_bvalid <= 1'b0;" "$file")
sed -i "0,/s_axil_bvalid <= 1'b0;/{/s_axil_bvalid <= 1'b0;/d}" "$file"
after=$(grep -c "s_axil_bvalid <= 1'b0;" "$file")
if [ "$after" -ne $((before - 1)) ]; then
  echo "the reset of s_axil_bvalid was not found in $file"
  exit 1
fi
echo "removed the reset of s_axil_bvalid in $file"
