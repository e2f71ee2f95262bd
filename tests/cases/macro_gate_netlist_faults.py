#!/usr/bin/env python3
# Writes a copy of a netlist with one fault at a macro clock gate: "tie" ties
# the ENA pin of the first history table's gate to 0, so that the gate never
# passes an edge in functional mode, and "rename" gives the NCO table's gate
# another name, so that the check cannot find it.
import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if fault == "tie":
    gate = r"\u_band_filter.u_history_0.u_clock_gate.u_icg "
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
else:
    sys.exit(f"no fault named {fault}")

open(target, "w").write(text)
