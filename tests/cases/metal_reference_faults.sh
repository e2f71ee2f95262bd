#!/bin/sh
# Bad inputs for the reference netlist of release 1.3: the AXI4-Lite slave
# changed in the patched RTL, a register and a clock mux of the grade's
# synthesis renamed, and the list without the read data register that the
# new STATUS bit reaches. Each must stop the script with its own message.
set -u
work=$1
patched_rtl=$2
released=$3
shift 3
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$patched_rtl"/*.sv "$work/rtl/"
sed -i 's/s_axil_rdata <= cmd_rdata;/s_axil_rdata <= ~cmd_rdata;/' "$work/rtl/ddc_axil_slave.sv"
cmp -s "$patched_rtl/ddc_axil_slave.sv" "$work/rtl/ddc_axil_slave.sv" && { echo "fault not planted"; exit 1; }
sed 's/u_regfile\.scale\[4\]\$_DFFE_PP_/u_regfile.scale_kept[4]$_DFFE_PP_/' "$released" > "$work/renamed_register.v"
cmp -s "$released" "$work/renamed_register.v" && { echo "fault not planted"; exit 1; }
sed 's/u_core_clk_mux\.u_mux /u_core_clk_mux.u_select /' "$released" > "$work/renamed_mux.v"
cmp -s "$released" "$work/renamed_mux.v" && { echo "fault not planted"; exit 1; }

status=0
refuse() {
  name=$1
  message=$2
  shift 2
  if "$PYTHON_EXE" scripts/eco_reference.py "$@" --out "$work/$name.v" --report "$work/$name.txt" > "$work/$name.log" 2>&1; then
    echo "$name accepted"; status=1
  fi
  grep -q "$message" "$work/$name.log" || { echo "$name: no line like $message"; status=1; }
  cat "$work/$name.log"
}

refuse changed_file "^ddc_axil_slave.sv differs between the released and the patched RTL" \
  "$@" --patched-rtl "$work/rtl"
refuse renamed_register "^register .*u_regfile.scale\[4\].* of the resynthesis is not in the released netlist and not named" \
  "$@" --patched-rtl "$patched_rtl" --released "$work/renamed_register.v"
refuse renamed_mux "^driver .*u_core_clk_mux.u_mux of a cone is not in the released netlist" \
  "$@" --patched-rtl "$patched_rtl" --released "$work/renamed_mux.v"
refuse short_list "^.*u_axil_slave.s_axil_rdata\[4\].* reads a new register in the resynthesis but is not named" \
  "$@" --patched-rtl "$patched_rtl" --registers u_output_stage.clip_seen u_output_stage.clip_late u_regfile.clip_flag
exit $status
