"""Reference netlist of an ECO for the equivalence check.

The resynthesis of the patched RTL is the reference, except for the fan-in
cones of named registers in a unit that the patch leaves untouched. Those
cones are taken from the synthesis of the released RTL, which is a synthesis
of the same unit, so that both sides of the proof share the multipliers'
structure. The cones' inputs are joined by the names of their drivers
(registers, ports and macro pins), and the script stops if any of them is
missing from the resynthesis or if the unit's RTL differs.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

INSTANCE_START = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN_LINE = re.compile(r"^    \.(\w+)\((.*)\),?$")
PORT_DECL = re.compile(r"^  (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
BOUNDARY_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.instances = []
        self.footer = []
        self.inputs = set()
        self.outputs = set()
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        current = None
        seen_instance = False
        for number, line in enumerate(lines, 1):
            if current is not None:
                if line == "  );":
                    self.instances.append(current)
                    current = None
                    continue
                match = PIN_LINE.match(line)
                if not match:
                    sys.exit(f"{path}:{number}: unparsed pin line: {line}")
                current["pins"].append((match.group(1), split_nets(match.group(2))))
                continue
            match = INSTANCE_START.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "inout"):
                seen_instance = True
                current = {"cell": match.group(1), "name": match.group(2).rstrip(), "pins": []}
                continue
            if not seen_instance:
                self.header.append(line)
                port = PORT_DECL.match(line)
                if port:
                    names = bits(port.group(4), port.group(2), port.group(3))
                    (self.inputs if port.group(1) == "input" else self.outputs).update(names)
                continue
            if line.strip() in ("", "endmodule"):
                self.footer.append(line)
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        if current is not None:
            sys.exit(f"{path}: instance {current['name']} is not closed")
        if not self.instances:
            sys.exit(f"{path}: no instances")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            sys.exit(f"unparsed concatenation: {expression}")
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


def join_nets(nets):
    if len(nets) == 1:
        return nets[0]
    return "{ " + ", ".join(nets) + " }"


def read_directions(paths):
    directions = defaultdict(dict)
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in token.finditer(text):
            if match.group(1) == "cell":
                cell = match.group(2)
                pin = None
            elif match.group(1) in ("pin", "bus"):
                if pin is None or "[" not in match.group(2):
                    pin = match.group(2)
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(3)
    return directions


def outputs_of(instance, directions):
    table = directions.get(instance["cell"])
    if table is None:
        sys.exit(f"no Liberty cell for {instance['cell']} ({instance['name']})")
    found = []
    for pin, nets in instance["pins"]:
        direction = table.get(pin)
        if direction is None:
            sys.exit(f"pin {pin} of {instance['cell']} is not in its Liberty")
        if direction == "output":
            found.append((pin, nets))
    return found


def is_boundary(cell, macros):
    return cell in macros or bool(BOUNDARY_CELL.match(cell))


def drivers(netlist, directions):
    table = {}
    for index, instance in enumerate(netlist.instances):
        for pin, nets in outputs_of(instance, directions):
            for bit, net in enumerate(nets):
                if net in table:
                    sys.exit(f"{netlist.path}: net {net} has two drivers")
                table[net] = (index, pin, bit)
    return table


def register_pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def register_name(instance):
    name = instance["name"]
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\$_\w+_$", "", name)


def same_text(first, second):
    with open(first) as a, open(second) as b:
        return a.read() == b.read()


def instantiation(path, instance_name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s*(?:#\s*\(.*?\)\s*)?" + re.escape(instance_name) + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no instance {instance_name}")
    return " ".join(match.group(0).split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resynthesis", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--released-rtl", required=True, help="folder of the released RTL")
    parser.add_argument("--patched-rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--top", required=True, help="top file name in both folders")
    parser.add_argument("--unit", required=True, help="instance of the unit in the top")
    parser.add_argument("--unit-files", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--prefix", default="ref10_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []

    # the unit's RTL and its instantiation
    for name in args.unit_files:
        if not same_text(f"{args.released_rtl}/{name}", f"{args.patched_rtl}/{name}"):
            sys.exit(f"{name} differs between the released and the patched RTL")
        report.append(f"rtl same: {name}")
    if instantiation(f"{args.released_rtl}/{args.top}", args.unit) != instantiation(f"{args.patched_rtl}/{args.top}", args.unit):
        sys.exit(f"the instantiation of {args.unit} differs between the released and the patched top")
    report.append(f"rtl same: instance {args.unit} in {args.top}")

    directions = read_directions(args.liberty)
    macros = set(args.macros)
    resynthesis = Netlist(args.resynthesis)
    released = Netlist(args.released)
    released_drivers = drivers(released, directions)
    patterns = [register_pattern(text) for text in args.registers]

    def targets(netlist):
        found = {}
        for index, instance in enumerate(netlist.instances):
            name = register_name(instance)
            if any(pattern.match(name) for pattern in patterns):
                if not BOUNDARY_CELL.match(instance["cell"]):
                    sys.exit(f"{instance['name']} matches a register name but is a {instance['cell']}")
                found[instance["name"]] = index
        return found

    released_targets = targets(released)
    resynthesis_targets = targets(resynthesis)
    if not released_targets:
        sys.exit("no register matches " + " ".join(args.registers))
    if set(released_targets) != set(resynthesis_targets):
        missing = sorted(set(released_targets) ^ set(resynthesis_targets))
        sys.exit("the registers differ between the netlists: " + " ".join(missing))
    report.append(f"registers: {len(released_targets)}")

    # the cones in the released netlist
    cone = set()
    boundary = {}
    stack = []
    for name, index in released_targets.items():
        for pin, nets in released.instances[index]["pins"]:
            if pin == "D":
                stack.extend(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in released.inputs:
            boundary[net] = ("port", net, None, 0)
            continue
        if net not in released_drivers:
            sys.exit(f"net {net} of a cone has no driver in {args.released}")
        index, pin, bit = released_drivers[net]
        instance = released.instances[index]
        if is_boundary(instance["cell"], macros):
            boundary[net] = ("cell", instance["name"], pin, bit)
            continue
        if index in cone:
            continue
        cone.add(index)
        input_pins = [nets for pin_name, nets in instance["pins"]
                      if directions[instance["cell"]][pin_name] == "input"]
        for nets in input_pins:
            stack.extend(nets)
    report.append(f"cone cells: {len(cone)}")

    # the cones' inputs by name in the resynthesis
    by_name = {instance["name"]: instance for instance in resynthesis.instances}
    mapping = {}
    kinds = defaultdict(int)
    for net, (kind, name, pin, bit) in sorted(boundary.items()):
        if kind == "port":
            if name not in resynthesis.inputs:
                sys.exit(f"input {name} is not a port of the resynthesis")
            mapping[net] = name
            kinds["port"] += 1
            report.append(f"input port {name}")
            continue
        other = by_name.get(name)
        if other is None:
            sys.exit(f"driver {name} of a cone is not in the resynthesis")
        released_cell = released.instances[released_drivers[net][0]]["cell"]
        if re.sub(r"x\d+.*", "", released_cell) != re.sub(r"x\d+.*", "", other["cell"]):
            sys.exit(f"driver {name} is a {released_cell} in release and a {other['cell']} in the resynthesis")
        nets = dict(other["pins"]).get(pin)
        if nets is None or bit >= len(nets):
            sys.exit(f"driver {name} has no pin {pin}[{bit}] in the resynthesis")
        mapping[net] = nets[bit]
        kind = "macro" if other["cell"] in macros else "register"
        kinds[kind] += 1
        report.append(f"input {kind} {name} {pin}{'[' + str(bit) + ']' if len(nets) > 1 else ''}")
    report.append("inputs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # names of the copied cells and nets
    resynthesis_nets = set(resynthesis.inputs) | set(resynthesis.outputs)
    for instance in resynthesis.instances:
        for _, nets in instance["pins"]:
            resynthesis_nets.update(nets)

    def renamed(name):
        new = "\\" + args.prefix + name[1:] if name.startswith("\\") else args.prefix + name
        return new

    def copied_net(net):
        if net in mapping:
            return mapping[net]
        if net in resynthesis.outputs or net in resynthesis.inputs:
            sys.exit(f"cone net {net} is a port")
        new = renamed(net)
        if new.rstrip() in resynthesis_nets:
            sys.exit(f"net name {new} is taken in the resynthesis")
        return new

    copies = []
    new_wires = set()
    for index in sorted(cone):
        instance = released.instances[index]
        if renamed(instance["name"]) in by_name:
            sys.exit(f"instance name {renamed(instance['name'])} is taken in the resynthesis")
        pins = []
        for pin, nets in instance["pins"]:
            mapped = [copied_net(net) for net in nets]
            new_wires.update(net for net in mapped if net.startswith(args.prefix) or net.startswith("\\" + args.prefix))
            pins.append((pin, mapped))
        copies.append({"cell": instance["cell"], "name": renamed(instance["name"]), "pins": pins})

    # the registers take the copied cones
    for name, index in resynthesis_targets.items():
        released_d = dict(released.instances[released_targets[name]]["pins"])["D"]
        instance = resynthesis.instances[index]
        instance["pins"] = [(pin, [copied_net(net) for net in released_d] if pin == "D" else nets)
                            for pin, nets in instance["pins"]]

    # the resynthesis's own cones lose their loads
    kept = list(resynthesis.instances)
    removed = 0
    while True:
        loads = set(resynthesis.outputs)
        for instance in kept + copies:
            for pin, nets in instance["pins"]:
                if directions[instance["cell"]][pin] == "input":
                    loads.update(nets)
        dead = [instance for instance in kept
                if not is_boundary(instance["cell"], macros)
                and not any(net in loads for _, nets in outputs_of(instance, directions) for net in nets)]
        if not dead:
            break
        dead_names = {instance["name"] for instance in dead}
        kept = [instance for instance in kept if instance["name"] not in dead_names]
        removed += len(dead)
    report.append(f"resynthesis cells removed: {removed}")
    report.append(f"cells: {len(kept) + len(copies)} (resynthesis {len(resynthesis.instances)})")

    used = set(resynthesis.inputs) | set(resynthesis.outputs)
    for instance in kept + copies:
        for _, nets in instance["pins"]:
            used.update(nets)

    with open(args.out, "w") as handle:
        handle.write(f"// generated by scripts/eco_reference.py from {args.resynthesis} and {args.released}\n")
        for line in resynthesis.header:
            wire = re.match(r"^  wire (\S+);$", line)
            if wire and wire.group(1) not in used:
                continue
            handle.write(line + "\n")
        for net in sorted(new_wires):
            handle.write(f"  wire {net}{' ' if net.startswith(chr(92)) else ''};\n")
        for instance in kept + copies:
            name = instance["name"] + (" " if instance["name"].startswith("\\") else "")
            handle.write(f"  {instance['cell']} {name} (\n")
            handle.write(",\n".join(f"    .{pin}({join_nets(nets)})" for pin, nets in instance["pins"]))
            handle.write("\n  );\n")
        handle.write("endmodule\n")

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith("input "):
            print(line)


if __name__ == "__main__":
    main()
