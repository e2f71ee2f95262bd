"""Reference netlist of an ECO for the equivalence check.

The resynthesis of the patched RTL is the reference, except for the fan-in
cones of named registers in a unit that the patch leaves untouched. Those
cones are taken from the synthesis of the released RTL, which is a synthesis
of the same unit, so that both sides of the proof share the multipliers'
structure. The cones' inputs are joined by the names of their drivers
(registers, ports and macro pins), and the script stops if any of them is
missing from the resynthesis or if the unit's RTL differs.

With --take-from resynthesis the roles turn round for a small patch: the
released synthesis is the starting point, and only the named registers, new ones
included, take their cones from the resynthesis. The script then stops if an
RTL file outside --changed-files differs, if a register that is not named is
new, reads a new register or has another line in the register record, or if
a cone input has no driver of the same name in the released synthesis.
"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

INSTANCE_START = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN_LINE = re.compile(r"^    \.(\w+)\((.*)\),?$")
PORT_DECL = re.compile(r"^  (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
BOUNDARY_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
GENERATED_NAME = re.compile(r"^_\d+_$")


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


def read_record(path):
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: unparsed register record line: {line.rstrip()}")
            if fields[0] in record:
                sys.exit(f"{path}:{number}: register {fields[0]} is recorded twice")
            record[fields[0]] = tuple(fields[1:])
    if not record:
        sys.exit(f"{path}: no registers recorded")
    return record


def check_unit(args, report):
    for option in ("top", "unit", "unit_files"):
        if not getattr(args, option):
            sys.exit(f"--{option.replace('_', '-')} is needed when the cones come from the released netlist")
    for name in args.unit_files:
        if not same_text(f"{args.released_rtl}/{name}", f"{args.patched_rtl}/{name}"):
            sys.exit(f"{name} differs between the released and the patched RTL")
        report.append(f"rtl same: {name}")
    if instantiation(f"{args.released_rtl}/{args.top}", args.unit) != instantiation(f"{args.patched_rtl}/{args.top}", args.unit):
        sys.exit(f"the instantiation of {args.unit} differs between the released and the patched top")
    report.append(f"rtl same: instance {args.unit} in {args.top}")


def check_changed_files(args, report):
    for option in ("changed_files", "released_record", "resynthesis_record"):
        if not getattr(args, option):
            sys.exit(f"--{option.replace('_', '-')} is needed when the cones come from the resynthesis")
    released_files = sorted(os.listdir(args.released_rtl))
    patched_files = sorted(os.listdir(args.patched_rtl))
    if released_files != patched_files:
        sys.exit("the released and the patched RTL hold different files: "
                 + " ".join(sorted(set(released_files) ^ set(patched_files))))
    for name in args.changed_files:
        if name not in released_files:
            sys.exit(f"changed file {name} is not in {args.released_rtl}")
    same = 0
    for name in released_files:
        changed = not same_text(f"{args.released_rtl}/{name}", f"{args.patched_rtl}/{name}")
        if name in args.changed_files:
            if not changed:
                sys.exit(f"{name} is named as changed but is the same in the released and the patched RTL")
            report.append(f"rtl changed: {name}")
        elif changed:
            sys.exit(f"{name} differs between the released and the patched RTL")
        else:
            same += 1
    report.append(f"rtl same: {same} files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resynthesis", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--released-rtl", required=True, help="folder of the released RTL")
    parser.add_argument("--patched-rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--take-from", choices=("released", "resynthesis"), default="released",
                        help="netlist that gives the named registers' cones; the other one gives the rest")
    parser.add_argument("--top", help="top file name in both folders")
    parser.add_argument("--unit", help="instance of the unit in the top")
    parser.add_argument("--unit-files", nargs="+")
    parser.add_argument("--changed-files", nargs="+", help="RTL files that the patch changes")
    parser.add_argument("--released-record", help="register record of the released synthesis")
    parser.add_argument("--resynthesis-record", help="register record of the resynthesis")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--prefix", default="ref10_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    from_resynthesis = args.take_from == "resynthesis"

    # the RTL that the kept cones stand for
    if from_resynthesis:
        check_changed_files(args, report)
    else:
        check_unit(args, report)

    directions = read_directions(args.liberty)
    macros = set(args.macros)
    resynthesis = Netlist(args.resynthesis)
    released = Netlist(args.released)
    if from_resynthesis:
        base, donor = released, resynthesis
        base_label, donor_label = "released netlist", "resynthesis"
    else:
        base, donor = resynthesis, released
        base_label, donor_label = "resynthesis", "release"
    donor_drivers = drivers(donor, directions)
    patterns = [register_pattern(text) for text in args.registers]

    def listed(name):
        return any(pattern.match(name) for pattern in patterns)

    def targets(netlist):
        found = {}
        for index, instance in enumerate(netlist.instances):
            name = register_name(instance)
            if listed(name):
                if not BOUNDARY_CELL.match(instance["cell"]):
                    sys.exit(f"{instance['name']} matches a register name but is a {instance['cell']}")
                found[instance["name"]] = index
        return found

    base_targets = targets(base)
    donor_targets = targets(donor)
    if not donor_targets:
        sys.exit("no register matches " + " ".join(args.registers))
    new_registers = set()
    if from_resynthesis:
        for text, pattern in zip(args.registers, patterns):
            if not any(pattern.match(register_name(donor.instances[index])) for index in donor_targets.values()):
                sys.exit(f"no register of the resynthesis matches {text}")
        if base.inputs != donor.inputs or base.outputs != donor.outputs:
            sys.exit("the ports differ between the netlists: "
                     + " ".join(sorted((base.inputs ^ donor.inputs) | (base.outputs ^ donor.outputs))))
        if set(base_targets) - set(donor_targets):
            sys.exit("registers missing from the resynthesis: " + " ".join(sorted(set(base_targets) - set(donor_targets))))
        new_registers = set(donor_targets) - set(base_targets)

        # every register that the patch adds is named, and the others keep their record
        base_cells = {instance["name"] for instance in base.instances if is_boundary(instance["cell"], macros)}
        for instance in donor.instances:
            if is_boundary(instance["cell"], macros) and instance["name"] not in base_cells and not listed(register_name(instance)):
                sys.exit(f"register {instance['name']} of the resynthesis is not in the released netlist and not named")
        released_record = read_record(args.released_record)
        resynthesis_record = read_record(args.resynthesis_record)
        for source in sorted(set(released_record) | set(resynthesis_record)):
            if listed(source):
                continue
            if released_record.get(source) != resynthesis_record.get(source):
                sys.exit(f"register {source} is not named but its record differs: "
                         f"{released_record.get(source)} in release, {resynthesis_record.get(source)} in the resynthesis")
        report.append(f"record same: {sum(1 for source in released_record if not listed(source))} registers")
    elif set(base_targets) != set(donor_targets):
        missing = sorted(set(base_targets) ^ set(donor_targets))
        sys.exit("the registers differ between the netlists: " + " ".join(missing))
    report.append(f"registers: {len(donor_targets)}")
    if new_registers:
        report.append(f"new registers: {len(new_registers)}")
    if from_resynthesis:
        for name in sorted(donor_targets):
            report.append(f"register {'new ' if name in new_registers else ''}{name}")

    # a register outside the list must not read a new one
    if new_registers:
        loads = defaultdict(list)
        for index, instance in enumerate(donor.instances):
            for pin, nets in instance["pins"]:
                if directions[instance["cell"]][pin] == "input":
                    for net in nets:
                        loads[net].append(index)
        stack = [net for name in new_registers
                 for _, nets in outputs_of(donor.instances[donor_targets[name]], directions) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in donor.outputs:
                sys.exit(f"output {net} of the resynthesis reads a new register")
            for index in loads[net]:
                instance = donor.instances[index]
                if is_boundary(instance["cell"], macros):
                    if instance["name"] not in donor_targets:
                        sys.exit(f"{instance['name']} reads a new register in the resynthesis but is not named")
                    continue
                for _, nets in outputs_of(instance, directions):
                    stack.extend(nets)

    # the cones in the donor netlist; cells instantiated in the RTL, such as
    # the clock muxes, are joined by name like registers
    cone = set()
    boundary = {}
    stack = []
    for name, index in donor_targets.items():
        for pin, nets in donor.instances[index]["pins"]:
            if pin == "D" or (name in new_registers and directions[donor.instances[index]["cell"]][pin] == "input"):
                stack.extend(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in donor.inputs:
            boundary[net] = ("port", net, None, 0)
            continue
        if net not in donor_drivers:
            sys.exit(f"net {net} of a cone has no driver in {args.resynthesis if from_resynthesis else args.released}")
        index, pin, bit = donor_drivers[net]
        instance = donor.instances[index]
        if instance["name"] in new_registers:
            continue
        if is_boundary(instance["cell"], macros) or (from_resynthesis and not GENERATED_NAME.match(instance["name"])):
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

    # the cones' inputs by name in the base netlist
    by_name = {instance["name"]: instance for instance in base.instances}
    mapping = {}
    kinds = defaultdict(int)
    for net, (kind, name, pin, bit) in sorted(boundary.items()):
        if kind == "port":
            if name not in base.inputs:
                sys.exit(f"input {name} is not a port of the {base_label}")
            mapping[net] = name
            kinds["port"] += 1
            report.append(f"input port {name}")
            continue
        other = by_name.get(name)
        if other is None:
            sys.exit(f"driver {name} of a cone is not in the {base_label}")
        donor_cell = donor.instances[donor_drivers[net][0]]["cell"]
        if re.sub(r"x\d+.*", "", donor_cell) != re.sub(r"x\d+.*", "", other["cell"]):
            sys.exit(f"driver {name} is a {donor_cell} in {donor_label} and a {other['cell']} in the {base_label}")
        nets = dict(other["pins"]).get(pin)
        if nets is None or bit >= len(nets):
            sys.exit(f"driver {name} has no pin {pin}[{bit}] in the {base_label}")
        mapping[net] = nets[bit]
        kind = "macro" if other["cell"] in macros else "register" if is_boundary(other["cell"], macros) else "cell"
        kinds[kind] += 1
        report.append(f"input {kind} {name} {pin}{'[' + str(bit) + ']' if len(nets) > 1 else ''}")
    report.append("inputs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # names of the copied cells and nets
    base_nets = set(base.inputs) | set(base.outputs)
    for instance in base.instances:
        for _, nets in instance["pins"]:
            base_nets.update(nets)

    def renamed(name):
        new = "\\" + args.prefix + name[1:] if name.startswith("\\") else args.prefix + name
        return new

    def copied_net(net):
        if net in mapping:
            return mapping[net]
        if net in base.outputs or net in base.inputs:
            sys.exit(f"cone net {net} is a port")
        new = renamed(net)
        if new.rstrip() in base_nets:
            sys.exit(f"net name {new} is taken in the {base_label}")
        return new

    copies = []
    new_wires = set()
    for index in sorted(cone) + sorted(donor_targets[name] for name in new_registers):
        instance = donor.instances[index]
        name = instance["name"] if instance["name"] in new_registers else renamed(instance["name"])
        if name in by_name:
            sys.exit(f"instance name {name} is taken in the {base_label}")
        pins = []
        for pin, nets in instance["pins"]:
            mapped = [copied_net(net) for net in nets]
            new_wires.update(net for net in mapped if net.startswith(args.prefix) or net.startswith("\\" + args.prefix))
            pins.append((pin, mapped))
        copies.append({"cell": instance["cell"], "name": name, "pins": pins})

    # the registers take the copied cones
    for name, index in base_targets.items():
        donor_d = dict(donor.instances[donor_targets[name]]["pins"])["D"]
        instance = base.instances[index]
        instance["pins"] = [(pin, [copied_net(net) for net in donor_d] if pin == "D" else nets)
                            for pin, nets in instance["pins"]]

    # the base netlist's own cones lose their loads
    kept = list(base.instances)
    removed = 0
    while True:
        loads = set(base.outputs)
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
    report.append(f"{base_label.split()[0]} cells removed: {removed}")
    report.append(f"cells: {len(kept) + len(copies)} ({base_label.split()[0]} {len(base.instances)})")

    used = set(base.inputs) | set(base.outputs)
    for instance in kept + copies:
        for _, nets in instance["pins"]:
            used.update(nets)

    with open(args.out, "w") as handle:
        handle.write(f"// generated by scripts/eco_reference.py from {args.resynthesis} and {args.released}\n")
        for line in base.header:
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
        if not line.startswith("input ") and not line.startswith("register "):
            print(line)


if __name__ == "__main__":
    main()
