#!/bin/bash
# Writes a copy of the patched sources in which the gates of the band tables
# are enabled only at odd addresses, so that they miss accesses at even ones.
# The tables are 128x64 SRAMs with one gate each, or two-port register files
# with a read and a write gate.
set -euo pipefail
cd "$(dirname "$0")/../.."
sources=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$sources"/rtl "$sources"/models "$copy"/
wrapper=$(grep -oE '^\s*ddc_(sram|regfile_table)_128x64\s+u_history_0\b' "$copy/rtl/ddc_band_filter.sv" | awk '{print $1}' || true)
case "$wrapper" in
  ddc_sram_128x64)
    terms=("assign clock_enable = ce;")
    edit='s/assign clock_enable = ce;/assign clock_enable = ce \&\& addr[0];/'
    ;;
  ddc_regfile_table_128x64)
    terms=(".enable      (read_en)" ".enable      (write_en)")
    edit='s/\.enable      \((read|write)_en\)/.enable      (\1_en \&\& addr[0])/'
    ;;
  *)
    echo "ddc_band_filter.sv in $copy holds no band table u_history_0 of a known wrapper"
    exit 1
    ;;
esac
file=$copy/rtl/$wrapper.sv
for term in "${terms[@]}"; do
  grep -qF "$term" "$file" || { echo "the gate enable $term was not found in $file"; exit 1; }
done
sed -i -E "$edit" "$file"
for term in "${terms[@]}"; do
  ! grep -qF "$term" "$file" || { echo "the gate enable $term is still in $file"; exit 1; }
done
echo "the band table gates of $wrapper in $copy pass only accesses at odd addresses"
