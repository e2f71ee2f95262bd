#!/usr/bin/env python3
# Writes a copy in which one macro clock gate has its test enable tied to 0,
# so that scan_en no longer holds it open. "rtl" copies the patched sources
# and ties the gate's test enable in the 256x32 wrapper, which only the NCO
# table uses; "netlist" ties the SE pin of the named gate in a flat netlist.
import pathlib
import re
import shutil
import sys

form, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])

if form == "rtl":
    users = [path.name for path in sorted((source / "rtl").glob("*.sv"))
             if re.search(r"^\s*ddc_sram_256x32\s+\w+\s*\(", path.read_text(), re.M)]
    if users != ["ddc_band_filter.sv"]:
        sys.exit(f"the 256x32 wrapper is used in {users}, not only in ddc_band_filter.sv")
    if re.findall(r"^\s*ddc_sram_256x32\s+(\w+)", (source / "rtl/ddc_band_filter.sv").read_text(), re.M) != ["u_nco_table"]:
        sys.exit("ddc_band_filter.sv does not hold the 256x32 wrapper once, as u_nco_table")
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for folder in ("rtl", "models"):
        shutil.copytree(source / folder, target / folder)
    wrapper = target / "rtl/ddc_sram_256x32.sv"
    text, count = re.subn(r"(ddc_macro_clock_gate\s+u_clock_gate\s*\(.*?\.test_enable\s*)\(test_enable\)",
                          r"\1(1'b0)", wrapper.read_text(), flags=re.S)
    if count != 1:
        sys.exit(f"{wrapper} connects the gate's test enable {count} times, not once")
    wrapper.write_text(text)
    print(f"the NCO table's gate in {target} has its test enable tied to 0")
elif form == "netlist":
    name = sys.argv[4]
    gate = "\\" + name + " "
    text = source.read_text()
    found = re.search(re.escape(gate) + r"\s*\((.*?)\);", text, re.S)
    if not found or text.count(gate) != 1:
        sys.exit(f"{source} does not name {gate.strip()} once")
    pin = re.search(r"\.SE\(([^()]*)\)", found.group(1))
    if not pin:
        sys.exit(f"gate {gate.strip()} has no SE pin")
    start = found.start(1) + pin.start(1)
    end = found.start(1) + pin.end(1)
    target.write_text(text[:start] + "1'b0" + text[end:])
    print(f"tied SE of {gate.strip()} to 0 (was {pin.group(1).strip()})")
else:
    sys.exit(f"the first argument must be rtl or netlist, not {form}")
