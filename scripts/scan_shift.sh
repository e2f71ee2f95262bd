#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=build/flow/6_final.v
  if [ ! -r "$netlist" ]; then
    netlist=build/flow/3_place.v
    echo "scan shift: no final netlist, taking the placed one"
  fi
fi
chain_report=${2:-build/flow/logs/3_place.log}
work=${SCAN_WORK:-build/checks/scan_shift}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ -r "$netlist" ] || fail "no netlist $netlist"
[ -r "$chain_report" ] || fail "no chain report $chain_report"
rm -rf "$work"
mkdir -p "$work"

# chain lengths as the scan stitching or the chain report of a layout gave them
if grep -q '^FAIL' "$chain_report"; then
  fail "the chain report $chain_report has failed chains: $(grep '^FAIL' "$chain_report" | head -n 1)"
fi
sed -nE 's/^scan: chain ([0-9]+) on [a-z_]+, ([0-9]+) flops$/\1 \2/p' "$chain_report" > "$work/lengths"
indexes=$(cut -d' ' -f1 "$work/lengths" | sort -n | tr '\n' ' ')
[ "$indexes" = "0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 " ] \
  || fail "the chain report gives chains '$indexes', not 0 to 15 once each"

cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

{
  echo "$cells"
  ls models/*.sv
  echo "$netlist"
  echo tests/scan_shift_tb.sv
  while read -r index length; do
    echo "+chain_length_$index=$length"
  done < "$work/lengths"
} > "$work/files.f"

echo "scan shift: $netlist"
status=0
timeout 3600 $SIMULATE -f "$work/files.f" --top scan_shift_tb > "$work/simulation.log" 2>&1 || status=$?
grep -E 'scan chain [0-9]+:|^SCAN SHIFT' "$work/simulation.log" || true
if [ "$status" -ne 0 ]; then
  fail "the simulation ended with status $status (log in $work/simulation.log)"
fi
grep -q "^SCAN SHIFT PASS: 16 chains" "$work/simulation.log" \
  || fail "the bench gave no pass line (log in $work/simulation.log)"
echo "scan shift: PASS"
