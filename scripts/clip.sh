#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL clip: $*"
  exit 1
}

# the patched sources of release 1.3, or a copy laid out alike
sources=${1:-build/metal/tree}
work=${CLIP_WORK:-build/metal/checks/clip}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ -d "$sources/rtl" ] || fail "no patched sources in $sources (make metal-tree)"
[ -r tests/clip_tb.sv ] || fail "no tests/clip_tb.sv"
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
  for file in ddc_sync ddc_clock_gate ddc_regfile_128x64 ddc_output_stage ddc_regfile; do
    [ -r "$sources/rtl/$file.sv" ] || fail "no source $sources/rtl/$file.sv"
    echo "$sources/rtl/$file.sv"
  done
  echo tests/clip_tb.sv
} > "$work/files.f"

echo "clip: sources in $sources"
status=0
timeout 600 $SIMULATE -f "$work/files.f" --top clip_tb > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(clip:|CLIP)' "$work/simulation.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $work/simulation.log)"
! grep -q "^CLIP FAIL" "$work/simulation.log" || fail "the bench failed (log in $work/simulation.log)"
grep -q "^CLIP PASS" "$work/simulation.log" || fail "the bench gave no pass line (log in $work/simulation.log)"
echo "clip: PASS"
