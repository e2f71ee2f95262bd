#!/bin/bash
# Builds release 1.1's sources from the patches given, which leave out the mend of
# the table channel. The runs ctl_reset and core_reset of the top-level testbench
# must fail there in their table sequences, each with the fault that it aims at.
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
for sequence in test_ctl_reset_tables test_core_reset_response; do
  grep -q "^ *$sequence();" "$tree/tb/ddc_bench_pkg.sv" || fail "the bench in $tree does not call $sequence"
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

# run NAME BODY SEQUENCE PATTERN...: BENCH FAIL, no error before the body's summary
# line, then the sequence's summary line and a line of each pattern
run() {
  local name=$1
  local body=$2
  local sequence=$3
  local log=$work/$name.log
  local status=0
  local body_line
  local first_error
  shift 3
  timeout 1800 $SIMULATE -f "$work/files.f" --top alkes_ddc_tb "+test=$name" > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "run $name ended with status $status (log in $log)"
  grep -q "^BENCH FAIL" "$log" || fail "run $name did not fail on the sources without the mend (log in $log)"
  body_line=$(grep -n -m 1 -E "$body" "$log" | cut -d: -f1)
  [ -n "$body_line" ] || fail "run $name printed no line like '$body' (log in $log)"
  first_error=$(grep -n -m 1 "^ERROR" "$log" | cut -d: -f1)
  [ -n "$first_error" ] || fail "run $name failed without an error line (log in $log)"
  [ "$first_error" -gt "$body_line" ] || fail "run $name failed before its table sequence (log in $log)"
  grep -m 1 -E "$sequence" "$log" || fail "run $name printed no line like '$sequence' (log in $log)"
  for pattern in "$@"; do
    grep -m 1 -E "$pattern" "$log" || fail "run $name failed without a line like '$pattern' (log in $log)"
  done
}

run ctl_reset \
  '^ctl_reset: [0-9]+ stream words checked$' \
  '^ctl_reset_tables: [0-9]+ writes cut by a ctl reset, [0-9]+ made, [1-9][0-9]* entries changed that no access addressed$' \
  '^ERROR: at edge [0-9]+: tap [01] of copy 0 of channel 0 reads 00000000, [0-9a-f]{8} before; no access addressed it' \
  '^ERROR: at edge [0-9]+: tap [01] of copy 0 of channel 1 reads 00000000, [0-9a-f]{8} before; no access addressed it' \
  '^ERROR: at edge [0-9]+: NCO entry 0 reads 00000000, [0-9a-f]{8} before; no access addressed it'
run core_reset \
  '^core_reset: [0-9]+ stream words checked, [0-9]+ runs$' \
  '^core_reset_response: 27 writes, ' \
  '^ERROR: at edge [0-9]+: NCO entry 37 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;' \
  '^ERROR: at edge [0-9]+: commit of TAPS_1 taps 90 and 91 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;' \
  '^ERROR: at edge [0-9]+: commit of LO word 45 with core_rst_n falling [23] core_clk edges .*: SLVERR and the entry written;'
echo "reset_table_faults: ctl_reset and core_reset fail in their table sequences on the sources without $mend"
