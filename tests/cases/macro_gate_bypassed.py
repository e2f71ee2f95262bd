#!/usr/bin/env python3
# Writes a copy of the patched sources in which the NCO table's macro takes
# the ungated clock, so that its gate drives nothing and the macro clock pin
# has no gate. Only the NCO table uses the 256x32 wrapper.
import pathlib
import re
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for folder in ("rtl", "models"):
    shutil.copytree(source / folder, target / folder)
wrapper = target / "rtl/ddc_sram_256x32.sv"
text, count = re.subn(r"(fakeram7_256x32\s+u_macro\s*\(\s*\.clk\s*)\(gated_clk\)", r"\1(clk)", wrapper.read_text())
if count != 1:
    sys.exit(f"{wrapper} clocks its macro from the gate {count} times, not once")
wrapper.write_text(text)
print(f"the NCO table's macro in {target} takes the ungated clock")
