#!/bin/sh
set -e

units=${1:-3}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/bench/mac_units_$units
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
mkdir -p "$work"
cd "$root"

# the override lives only in a copy of the top bench
sed "s/^  alkes_ddc dut (/  alkes_ddc #(.MAC_UNITS($units)) dut (/" tb/alkes_ddc_tb.sv > "$work/alkes_ddc_tb.sv"
grep -q "MAC_UNITS($units)) dut" "$work/alkes_ddc_tb.sv"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['bench']['files'] if not f.endswith('alkes_ddc_tb.sv')))")
cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module alkes_ddc_tb -Mdir "$work/obj" -o bench \
  $cells models/*.sv $rtl $bench "$work/alkes_ddc_tb.sv" > "$work/build.log" 2>&1

"$work/obj/bench" +test=impulse +period_ns="$period" | tee "$work/impulse.log"
grep -q "^MAC_UNITS $units," "$work/impulse.log"
grep -q "^BENCH PASS" "$work/impulse.log"
