#!/bin/sh
# Two bad inputs for the reference netlist of the ECO: the output stage changed
# in the patched RTL, and a cone input register renamed in the resynthesis.
# Each must stop the script with its own message.
set -u
work=$1
shift
rm -rf "$work"
mkdir -p "$work/rtl"
cp build/eco/tree/rtl/*.sv "$work/rtl/"
sed -i 's/scaled_re <= sum_re \* /scaled_re <= sum_im * /' "$work/rtl/ddc_output_stage.sv"
cmp -s build/eco/tree/rtl/ddc_output_stage.sv "$work/rtl/ddc_output_stage.sv" && { echo "fault not planted"; exit 1; }
sed 's/u_output_stage\.scale_held\[3\]\$_DFF_P_/u_output_stage.scale_kept[3]$_DFF_P_/' build/eco/1_synth.v > "$work/renamed.v"
cmp -s build/eco/1_synth.v "$work/renamed.v" && { echo "fault not planted"; exit 1; }

status=0
if "$PYTHON_EXE" scripts/eco_reference.py --resynthesis build/eco/1_synth.v --patched-rtl "$work/rtl" \
    --out "$work/changed_unit.v" --report "$work/changed_unit.txt" "$@" > "$work/changed_unit.log" 2>&1; then
  echo "changed unit accepted"; status=1
fi
grep -q "^ddc_output_stage.sv differs between the released and the patched RTL" "$work/changed_unit.log" || status=1
if "$PYTHON_EXE" scripts/eco_reference.py --resynthesis "$work/renamed.v" --patched-rtl build/eco/tree/rtl \
    --out "$work/renamed_input.v" --report "$work/renamed_input.txt" "$@" > "$work/renamed_input.log" 2>&1; then
  echo "renamed cone input accepted"; status=1
fi
grep -q "^driver .*scale_held\[3\].* of a cone is not in the resynthesis" "$work/renamed_input.log" || status=1
cat "$work/changed_unit.log" "$work/renamed_input.log"
exit $status
