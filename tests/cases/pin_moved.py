#!/usr/bin/env python3
# copy of an abstract with the first shape of one pin moved up by one track
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(r"^\s*PIN\s+" + re.escape(pin) + r"\s*$.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M | re.S)
if not match:
    sys.exit(f"no shape of pin {pin} in {source}")
x1, y1, x2, y2 = (float(value) for value in match.groups())
moved = f"RECT {x1:.3f} {y1 + 0.144:.3f} {x2:.3f} {y2 + 0.144:.3f}"
rect = text.rindex("RECT", 0, match.start(1))
text = text[:rect] + moved + text[match.end(4):]
open(target, "w").write(text)
