"""Nets of a metal-only change, from the DEF before and after it.

A net is new when only the second DEF has it, tapped when it keeps every pin
and every routing statement and gains some, rerouted when it has both but
differs otherwise. Nets that are the same in both are not listed. With
--wires, a copy of the second DEF is written that keeps only the changed
wiring: new and rerouted nets whole, and the added statements of tapped nets.
"""

import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"metal_nets: no NETS section in {path}")
    found = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        entry = entry.rstrip().rstrip(";").rstrip()
        name = entry.split()[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        statements = [s.strip() for s in re.split(r"\bNEW\b", routing) if s.strip()]
        found[name] = (pins, statements, head.rstrip())
    return found


def write_wires(path, after, kinds, before, output):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    new_names = set(kinds["new"]) | set(kinds["rerouted"])
    lines = [text[start:].split("\n", 2)[1]]
    for name, (pins, statements, head) in after.items():
        if name in new_names:
            kept = statements
        elif name in kinds["tapped"]:
            kept = statements[len(before[name][1]):]
        else:
            kept = []
        routing = (" + ROUTED " + "\n      NEW ".join(kept)) if kept else ""
        lines.append(f"    - {head}{routing} ;")
    with open(output, "w") as out:
        out.write(text[:start + 1] + "\n".join(lines) + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--output", required=True)
    parser.add_argument("--wires")
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    kinds = {"new": [], "tapped": [], "rerouted": [], "gone": []}
    for name, (pins, statements, _) in after.items():
        if name not in before:
            kinds["new"].append(name)
            continue
        old_pins, old_statements, _ = before[name]
        if pins == old_pins and statements == old_statements:
            continue
        if pins >= old_pins and statements[:len(old_statements)] == old_statements:
            kinds["tapped"].append(name)
        else:
            kinds["rerouted"].append(name)
    kinds["gone"] = [name for name in before if name not in after]

    with open(args.output, "w") as out:
        for kind, names in kinds.items():
            for name in sorted(names):
                out.write(f"{kind} {name}\n")
    print(", ".join(f"{len(names)} {kind}" for kind, names in kinds.items()))
    if args.wires:
        write_wires(args.after, after, kinds, before, args.wires)


if __name__ == "__main__":
    main()
