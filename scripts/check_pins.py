#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL {path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        sys.exit(f"FAIL {path} gives no PIN")
    return size.groups(), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("built")
args = parser.parse_args()

reference_size, reference_pins = read_abstract(args.reference)
built_size, built_pins = read_abstract(args.built)

failures = []
if built_size != reference_size:
    failures.append(f"size {' by '.join(built_size)} against {' by '.join(reference_size)}")
for name in sorted(set(reference_pins) - set(built_pins)):
    failures.append(f"pin {name} missing")
for name in sorted(set(built_pins) - set(reference_pins)):
    failures.append(f"pin {name} added")
for name in sorted(set(reference_pins) & set(built_pins)):
    if built_pins[name] != reference_pins[name]:
        failures.append(f"pin {name} differs in direction, use, layer or shape")

for failure in failures:
    print(f"FAIL {failure}")
status = "FAIL" if failures else "PASS"
print(f"{status} pins: {len(reference_pins)} of the reference, {len(failures)} differences, "
      f"size {' by '.join(built_size)} um")
sys.exit(1 if failures else 0)
