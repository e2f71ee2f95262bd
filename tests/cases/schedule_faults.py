#!/usr/bin/env python3
# Writes a copy of the clocking document whose skew schedule has lost the NCO
# table row and gives the LO tables no number as their intended offset. The
# target check must fail on both: a value it cannot read, and clock pins that
# no group holds.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

rows = re.split(r"(?m)^(?=   \* - )", text)
kept = []
found = set()
for row in rows:
    if row.startswith("   * - NCO table\n"):
        found.add("nco")
        continue
    if row.startswith("   * - LO tables\n"):
        cells = row.split("\n     - ")
        cells[3] = "early"
        row = "\n     - ".join(cells)
        found.add("lo")
    kept.append(row)
if found != {"nco", "lo"}:
    sys.exit(f"the skew schedule of {source} has no rows for the LO and NCO tables")
open(target, "w").write("".join(kept))
