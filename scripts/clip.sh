#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL clip: $*"
  exit 1
}

# a patched tree of release 1.3 or later, or a copy laid out alike
sources=${1:-build/metal/tree}
work=${CLIP_WORK:-build/metal/checks/clip}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ -d "$sources/rtl" ] || fail "no patched sources in $sources (make metal-tree)"
[ -r tests/clip_tb.sv ] || fail "no tests/clip_tb.sv"

# The register file is built with the default unit count of the sources' top.
# CONFIG must read the same count unless CLIP_EXPECTED_UNITS gives another,
# which only the fault case does.
top=$sources/rtl/alkes_ddc.sv
[ -r "$top" ] || fail "no source $top"
units=$(sed -nE 's/^[[:space:]]*parameter[[:space:]]+int[[:space:]]+MAC_UNITS[[:space:]]*=[[:space:]]*([0-9]+)[[:space:]]*,?[[:space:]]*$/\1/p' "$top")
[ "$(echo "$units" | grep -c .)" -eq 1 ] || fail "$top gives no single default of MAC_UNITS (found '$(echo $units)')"
[ "$units" -eq 2 ] || [ "$units" -eq 3 ] || fail "$top sets MAC_UNITS to $units, not 2 or 3"
expected=${CLIP_EXPECTED_UNITS:-$units}
rm -rf "$work"
mkdir -p "$work"

# the clock gate wrappers hold kit cells
cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

models=("$sources"/models/*.sv)
[ -r "${models[0]}" ] || fail "no macro models in $sources/models"
{
  echo "+define+CLIP_MAC_UNITS=$units"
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

echo "clip: sources in $sources, MAC_UNITS $units by default in $top"
status=0
timeout 600 $SIMULATE -f "$work/files.f" --top clip_tb +mac_units="$expected" > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(clip:|CLIP)' "$work/simulation.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $work/simulation.log)"
! grep -q "^CLIP FAIL" "$work/simulation.log" || fail "the bench failed (log in $work/simulation.log)"
grep -q "^CLIP PASS" "$work/simulation.log" || fail "the bench gave no pass line (log in $work/simulation.log)"
echo "clip: PASS"
