#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL drop_count: $*"
  exit 1
}

# the patched sources of release 1.1, or a copy laid out alike
sources=${1:-build/eco/tree}
work=${DROP_COUNT_WORK:-build/checks/drop_count}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ -d "$sources/rtl" ] || fail "no patched sources in $sources (make eco-tree)"
[ -r tests/drop_count_tb.sv ] || fail "no tests/drop_count_tb.sv"
rm -rf "$work"
mkdir -p "$work"

# the clock gate wrappers hold kit cells
cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

models=("$sources"/models/*.sv)
[ -r "${models[0]}" ] || fail "no macro models in $sources/models"
{
  echo "$cells"
  printf '%s\n' "${models[@]}"
  # release 1.4 puts a clock gate wrapper in front of each macro
  if [ -r "$sources/rtl/ddc_macro_clock_gate.sv" ]; then
    echo "$sources/rtl/ddc_macro_clock_gate.sv"
  fi
  for file in ddc_sync ddc_clock_gate ddc_regfile_128x64 ddc_out_fifo ddc_regfile; do
    [ -r "$sources/rtl/$file.sv" ] || fail "no source $sources/rtl/$file.sv"
    echo "$sources/rtl/$file.sv"
  done
  echo tests/drop_count_tb.sv
} > "$work/files.f"

echo "drop_count: sources in $sources"
status=0
timeout 600 $SIMULATE -f "$work/files.f" --top drop_count_tb > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(drop count|DROP COUNT)' "$work/simulation.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $work/simulation.log)"
! grep -q "^DROP COUNT FAIL" "$work/simulation.log" || fail "the bench failed (log in $work/simulation.log)"
grep -q "^DROP COUNT PASS" "$work/simulation.log" || fail "the bench gave no pass line (log in $work/simulation.log)"
echo "drop_count: PASS"
