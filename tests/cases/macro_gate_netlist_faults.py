#!/usr/bin/env python3
# Writes a copy of a netlist with one fault at a macro clock gate: "tie" ties
# the ENA pin of a history table's gate to 0, so that the gate never passes an
# edge in functional mode, "rename" gives the NCO table's gate another name,
# so that the check cannot find it, and "ungated" adds a copy of the NCO table
# clocked ahead of its gate, with its outputs open. The tied gate is the first
# history table's gate unless a flat gate name follows.
import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if fault == "tie":
    name = sys.argv[4] if len(sys.argv) > 4 else "u_band_filter.u_history_0.u_clock_gate.u_icg"
    gate = "\\" + name + " "
    found = re.search(re.escape(gate) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"{source} has no gate {gate.strip()}")
    pin = re.search(r"\.ENA\(([^()]*)\)", found.group(1))
    if not pin:
        sys.exit(f"gate {gate.strip()} has no ENA pin")
    start = found.start(1) + pin.start(1)
    end = found.start(1) + pin.end(1)
    text = text[:start] + "1'b0" + text[end:]
    print(f"tied ENA of {gate.strip()} to 0 (was {pin.group(1).strip()})")
elif fault == "rename":
    gate = r"\u_band_filter.u_nco_table.u_clock_gate.u_icg "
    renamed = r"\u_band_filter.u_nco_table.u_icg_moved "
    if text.count(gate) != 1:
        sys.exit(f"{source} names {gate.strip()} {text.count(gate)} times, not once")
    text = text.replace(gate, renamed)
    print(f"renamed {gate.strip()} to {renamed.strip()}")
elif fault == "ungated":
    gate = r"\u_band_filter.u_nco_table.u_clock_gate.u_icg "
    macro = r"\u_band_filter.u_nco_table.u_macro "
    found_gate = re.search(re.escape(gate) + r"\s*\((.*?)\);", text, re.S)
    found_macro = re.search(r"^[ \t]*fakeram7_256x32\s+" + re.escape(macro) + r"\s*\(.*?\);\n", text, re.S | re.M)
    if not found_gate or not found_macro:
        sys.exit(f"{source} has no gate {gate.strip()} or no macro {macro.strip()}")
    clock = re.search(r"\.CLK\(([^()]*)\)", found_gate.group(1))
    if not clock:
        sys.exit(f"gate {gate.strip()} has no CLK pin")
    copy = found_macro.group(0).replace(macro, r"\u_band_filter.u_nco_table.u_macro_ungated ")
    copy = re.sub(r"\.clk\([^()]*\)", f".clk({clock.group(1).strip()})", copy)
    copy = re.sub(r"\.rd_out\(\{.*?\}\)|\.rd_out\([^()]*\)", ".rd_out()", copy, flags=re.S)
    text = text[:found_macro.end()] + copy + text[found_macro.end():]
    print(f"added u_band_filter.u_nco_table.u_macro_ungated on {clock.group(1).strip()}, the clock ahead of {gate.strip()}")
else:
    sys.exit(f"no fault named {fault}")

open(target, "w").write(text)
