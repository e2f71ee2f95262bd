#!/usr/bin/env python3
# Writes a copy of a netlist in which two scan flops have their scan inputs
# swapped. Any such swap joins two chains or cuts a loop out of one, so the
# scan shift simulation must fail on the copy.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 1001:
    sys.exit(f"{source} has {len(flops)} scan flops, too few to pick from")

first, second = flops[0], flops[1000]
inputs = []
for flop in (first, second):
    found = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
    if not found:
        sys.exit(f"scan flop {flop.group(1)} has no scan input")
    inputs.append((flop.start(2) + found.start(1), flop.start(2) + found.end(1), found.group(1)))
if inputs[0][2] == inputs[1][2]:
    sys.exit("the two scan flops share their scan input")

(start_a, end_a, net_a), (start_b, end_b, net_b) = inputs
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(target, "w").write(text)
print(f"swapped the scan inputs of {first.group(1)} ({net_a}) and {second.group(1)} ({net_b})")
