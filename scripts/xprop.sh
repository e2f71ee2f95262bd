#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

# a copy of the sources may stand in for the checkout, laid out alike
sources=${1:-.}
work=${XPROP_WORK:-build/checks/xprop}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
design=${XPROP_DESIGN:-design.json}
[ -r "$design" ] || fail "no $design"
rm -rf "$work"
mkdir -p "$work"

# the clock mux and clock gate wrappers hold kit cells
cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

# a design file of a patched tree names its sources in the build; they are
# taken from the same place under the sources given
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design lists no files"
{
  echo "$cells"
  for file in "$sources"/models/*.sv; do
    echo "$file"
  done
  for file in $files; do
    case $file in */rtl/*) file=rtl/${file##*/rtl/} ;; esac
    [ -r "$sources/$file" ] || fail "no source $sources/$file"
    echo "$sources/$file"
  done
  echo tests/xprop_tb.sv
} > "$work/files.f"

echo "xprop: sources in $sources"
status=0
timeout 1800 $SIMULATE -f "$work/files.f" --top xprop_tb > "$work/simulation.log" 2>&1 || status=$?
grep -E 'is unknown at|^XPROP' "$work/simulation.log" || true
if [ "$status" -ne 0 ]; then
  fail "the simulation ended with status $status (log in $work/simulation.log)"
fi
grep -q "^XPROP PASS" "$work/simulation.log" || fail "the bench gave no pass line (log in $work/simulation.log)"
echo "xprop: PASS"
