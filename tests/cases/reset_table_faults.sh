#!/bin/bash
# Builds release 1.1's sources from the patches given, which leave out the mend of
# the table channel, and requires both reset runs of the top-level testbench to
# fail there, each with the fault that it aims at.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL reset_table_faults: $*"
  exit 1
}

work=$1
shift
patches=("$@")
mend=eco/release-1.7/rtl.patch
design=eco/design.json
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
[ "${#patches[@]}" -gt 0 ] || fail "no patches given"
[ -r "$design" ] || fail "no design description $design"
for patch in "${patches[@]}"; do
  [ "$patch" != "$mend" ] || fail "$mend is among the patches"
  [ -r "$patch" ] || fail "no patch $patch"
done

# release 1.1's tree without the mend
tree=$work/tree
rm -rf "$work"
mkdir -p "$tree"
cp -r rtl tb models "$tree"/
for patch in "${patches[@]}"; do
  patch -d "$tree" -p1 --forward --no-backup-if-mismatch < "$patch" > /dev/null || fail "$patch does not apply"
done
for name in ctl_reset_tables core_reset_response; do
  grep -q "\"$name\"" "$tree/tb/ddc_bench_pkg.sv" || fail "the bench in $tree has no run $name"
done

# the clock mux and clock gate wrappers hold kit cells
cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
  "$design") || fail "$design lists no files"
{
  echo "$cells"
  for file in "$tree"/models/*.sv; do
    echo "$file"
  done
  for file in $files; do
    copy=$tree/${file#build/eco/tree/}
    [ -r "$copy" ] || fail "no source $copy for $file"
    echo "$copy"
  done
} > "$work/files.f"

# run NAME PATTERN...: the run must end with BENCH FAIL and print a line of each pattern
run() {
  local name=$1
  local log=$work/$name.log
  local status=0
  shift
  timeout 1800 $SIMULATE -f "$work/files.f" --top alkes_ddc_tb "+test=$name" > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "run $name ended with status $status (log in $log)"
  grep -q "^BENCH FAIL" "$log" || fail "run $name did not fail on the sources without the mend (log in $log)"
  for pattern in "$@"; do
    grep -m 1 -E "$pattern" "$log" || fail "run $name failed without a line like '$pattern' (log in $log)"
  done
}

run ctl_reset_tables \
  '^ERROR: at edge [0-9]+: tap [01] of copy 0 of channel 0 reads 00000000, [0-9a-f]{8} before; no access addressed it' \
  '^ERROR: at edge [0-9]+: tap [01] of copy 0 of channel 1 reads 00000000, [0-9a-f]{8} before; no access addressed it' \
  '^ERROR: at edge [0-9]+: NCO entry 0 reads 00000000, [0-9a-f]{8} before; no access addressed it'
run core_reset_response \
  '^ERROR: at edge [0-9]+: NCO entry 37 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;' \
  '^ERROR: at edge [0-9]+: commit of TAPS_1 taps 90 and 91 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;' \
  '^ERROR: at edge [0-9]+: commit of LO word 45 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;'
echo "reset_table_faults: both runs fail on the sources without $mend"
