#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL mac_units: $*"
  exit 1
}

units=${1:-3}
design=${2:-design.json}
work=${MAC_UNITS_WORK:-build/bench/mac_units_$units}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ -r "$design" ] || fail "no design description $design"
rm -rf "$work"
mkdir -p "$work"

period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])') \
  || fail "$design gives no clock period"
files=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))') \
  || fail "$design lists no files"
bench=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))') \
  || fail "$design lists no bench files"

# the override lives only in a copy of the top bench
source_top=$(echo "$bench" | grep '/alkes_ddc_tb.sv$' | head -n 1)
[ -r "$source_top" ] || fail "the bench lists no alkes_ddc_tb.sv"
top=$work/alkes_ddc_tb.sv
sed "s/^  alkes_ddc dut (/  alkes_ddc #(.MAC_UNITS($units)) dut (/" "$source_top" > "$top"
grep -q "MAC_UNITS($units)) dut" "$top" || fail "no instance of alkes_ddc in $source_top"

# the clock mux and clock gate wrappers hold kit cells
cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

{
  echo "$cells"
  for file in models/*.sv; do
    echo "$file"
  done
  for file in $files; do
    [ -r "$file" ] || fail "no source $file"
    echo "$file"
  done
  for file in $bench; do
    if [ "$file" = "$source_top" ]; then
      echo "$top"
    else
      echo "$file"
    fi
  done
} > "$work/files.f"

echo "mac_units: impulse run at MAC_UNITS = $units"
status=0
timeout 1800 $SIMULATE -f "$work/files.f" --top alkes_ddc_tb +test=impulse +period_ns="$period" \
  > "$work/impulse.log" 2>&1 || status=$?
grep -E '^(MAC_UNITS|impulse:|ERROR|BENCH)' "$work/impulse.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $work/impulse.log)"
grep -q "^MAC_UNITS $units," "$work/impulse.log" || fail "CONFIG does not read MAC_UNITS = $units"
! grep -q "^BENCH FAIL" "$work/impulse.log" || fail "the impulse run failed (log in $work/impulse.log)"
grep -q "^BENCH PASS" "$work/impulse.log" || fail "the bench gave no pass line (log in $work/impulse.log)"
echo "mac_units: PASS"
