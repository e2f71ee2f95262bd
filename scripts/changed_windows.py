#!/usr/bin/env python3
"""List the sign-off DRC windows that a metal change touches.

A window is listed when a wire or via of a net's routing is in one DEF and
not in the other, or when it holds the signal pins of an instance of one of
the given macros. The die is cut into windows as the sign-off's DRC cuts it:
ceil(size / 10 um) equal columns and rows.

Usage: scripts/changed_windows.py --tech-lef LEF --macro-lef LEF [...]
           [--masters NAME ...] [--halo UM] --output LIST BASE_DEF CHANGED_DEF
"""
import argparse
import collections
import hashlib
import math
import re
import sys

WINDOW_UM = 10
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(text):
    print(f"changed_windows: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# technology LEF: routing layers with their width, and the fixed vias
def read_tech_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    widths, routing, vias = {}, [], {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            routing.append(name)
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.M | re.S):
        boxes, layer = [], None
        tokens = body.replace(";", " ; ").split()
        for position, item in enumerate(tokens):
            if item == "LAYER":
                layer = tokens[position + 1]
            elif item == "RECT":
                x0, y0, x1, y1 = (float(value) for value in tokens[position + 1:position + 5])
                boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        vias[name] = boxes
    if not routing or not vias:
        fail(f"{path} gives no routing layers or no vias")
    return widths, routing, vias


# signal pins of a macro: its size and the bounding box of the pins
def read_macro_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {name} has no size")
    box = None
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        for values in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body):
            x0, y0, x1, y1 = (float(value) for value in values)
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            box = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]),
                                            max(box[2], rect[2]), max(box[3], rect[3]))
    if box is None:
        fail(f"{path}: {name} has no signal pin shapes")
    return name, float(size.group(1)), float(size.group(2)), box


def section(text, name, path):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path, tech):
        self.path = path
        text = read_text(path)
        self.sha = hashlib.sha256(text.encode()).hexdigest()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            fail(f"{path} has no units or no rectangular die area")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.widths, self.routing, lef_vias = tech
        self.vias = {name: [(layer, x0 * self.scale, y0 * self.scale, x1 * self.scale, y1 * self.scale)
                            for layer, x0, y0, x1, y1 in boxes] for name, boxes in lef_vias.items()}
        self.vias.update(self.read_vias(text))
        self.half = {layer: width * self.scale / 2 for layer, width in self.widths.items()}
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", section(text, "NONDEFAULTRULES", path)
                                       if "NONDEFAULTRULES" in text else ""):
            self.half[layer] = max(self.half.get(layer, 0), int(width) / 2)
        self.components = section(text, "COMPONENTS", path)
        self.nets = self.read_nets(section(text, "NETS", path))

    def read_vias(self, text):
        vias = {}
        if not re.search(r"^VIAS\b", text, re.M):
            return vias
        for statement in section(text, "VIAS", self.path).split(";"):
            tokens = statement.replace("(", " ").replace(")", " ").split()
            if not tokens or tokens[0] != "-":
                continue
            name = tokens[1]
            boxes = []
            if "VIARULE" in tokens:
                def numbers(key, count, default=None):
                    if key not in tokens:
                        if default is None:
                            fail(f"{self.path}: via {name} has no {key}")
                        return default
                    at = tokens.index(key)
                    return [int(value) for value in tokens[at + 1:at + 1 + count]]
                cut_x, cut_y = numbers("CUTSIZE", 2)
                space_x, space_y = numbers("CUTSPACING", 2)
                bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
                rows, columns = numbers("ROWCOL", 2, [1, 1])
                origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
                offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
                layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
                span_x = columns * cut_x + (columns - 1) * space_x
                span_y = rows * cut_y + (rows - 1) * space_y
                for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                        (layers[0], (bottom_x, bottom_y), offsets[0:2]),
                        (layers[1], (0, 0), (0, 0)),
                        (layers[2], (top_x, top_y), offsets[2:4])):
                    center_x, center_y = origin_x + shift_x, origin_y + shift_y
                    boxes.append((layer, center_x - span_x / 2 - grow_x, center_y - span_y / 2 - grow_y,
                                  center_x + span_x / 2 + grow_x, center_y + span_y / 2 + grow_y))
            else:
                for position, item in enumerate(tokens):
                    if item == "RECT":
                        layer = tokens[position + 1]
                        x0, y0, x1, y1 = (int(value) for value in tokens[position + 2:position + 6])
                        boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not boxes:
                fail(f"{self.path}: via {name} has no shapes")
            vias[name] = boxes
        return vias

    def via_layers(self, name):
        return [layer for layer in dict.fromkeys(box[0] for box in self.vias[name]) if layer in self.routing]

    # each net's routing as a count of shapes, and each shape's box in microns
    def read_nets(self, text):
        nets = {}
        for statement in text.split(";"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = tokens[1]
            shapes = collections.Counter()
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in (
                        "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.read_wiring(name, tokens, index + 2, shapes)
                else:
                    index += 1
            if name in nets:
                fail(f"{self.path}: net {name} appears twice")
            nets[name] = shapes
        if not nets:
            fail(f"{self.path}: the NETS section holds no net")
        return nets

    def read_wiring(self, net, tokens, index, shapes):
        layer, last, last_extension = None, None, None
        expect_layer = True
        while index < len(tokens) and tokens[index] != "+":
            word = tokens[index]
            if expect_layer:
                if word not in self.routing:
                    fail(f"{self.path}: net {net}: {word} is no routing layer")
                layer, last, expect_layer = word, None, False
                index += 1
                while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if tokens[index] == "TAPER" else 2
                continue
            if word == "NEW":
                expect_layer = True
                index += 1
            elif word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    fail(f"{self.path}: net {net}: unreadable point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if last is not None:
                    ends = sorted([(last, last_extension), ((x, y), extension)], key=lambda end: end[0])
                    shapes[("wire", layer, ends[0], ends[1])] += 1
                last, last_extension = (x, y), extension
                index = close + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                if last is None:
                    fail(f"{self.path}: net {net}: RECT before any point")
                shapes[("rect", layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)] += 1
                index += 7
            elif word == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]))
                last_extension = None
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                if word not in self.vias or last is None:
                    fail(f"{self.path}: net {net}: unknown via {word} or via before any point")
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                shapes[("via", word, orient) + last] += 1
                others = [item for item in self.via_layers(word) if item != layer]
                if len(others) != 1:
                    fail(f"{self.path}: net {net}: via {word} does not leave layer {layer}")
                layer = others[0]
        return index

    # box of a shape in microns
    def box(self, key):
        if key[0] == "wire":
            box = self.wire_box(key[1], key[2][0], key[3][0])
        elif key[0] == "rect":
            box = key[2:]
        else:
            box = self.via_box(key[1], key[2], key[3:])
        return tuple(value / self.scale for value in box)

    def wire_box(self, layer, start, end):
        half = self.half.get(layer)
        if half is None:
            fail(f"{self.path}: no width for layer {layer}")
        return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)

    # boxes of rotated vias are taken square, at their largest extent
    def via_box(self, name, orient, at):
        boxes = self.vias[name]
        x0, y0 = min(box[1] for box in boxes), min(box[2] for box in boxes)
        x1, y1 = max(box[3] for box in boxes), max(box[4] for box in boxes)
        if orient != "N":
            reach = max(abs(x0), abs(y0), abs(x1), abs(y1))
            x0, y0, x1, y1 = -reach, -reach, reach, reach
        return (at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1)

    def instances(self, masters):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        found = []
        for match in pattern.finditer(self.components):
            name, master, x, y, orient = match.groups()
            if master in masters:
                found.append((name, master, int(x) / self.scale, int(y) / self.scale, orient))
        return found


def place_box(box, width, height, x, y, orient):
    def point(px, py):
        return {
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
    if orient not in ORIENTS:
        fail(f"unknown orientation {orient}")
    corners = [point(box[0], box[1]), point(box[2], box[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


class Grid:
    def __init__(self, die):
        self.left, self.bottom, right, top = die
        self.columns = math.ceil(round((right - self.left) / WINDOW_UM, 6))
        self.rows = math.ceil(round((top - self.bottom) / WINDOW_UM, 6))
        self.pitch_x = (right - self.left) / self.columns
        self.pitch_y = (top - self.bottom) / self.rows

    def window(self, column, row):
        return (self.left + column * self.pitch_x, self.bottom + row * self.pitch_y,
                self.left + (column + 1) * self.pitch_x, self.bottom + (row + 1) * self.pitch_y)

    # every window that the box touches, edges included
    def windows(self, box, halo):
        x0, y0, x1, y1 = box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo
        first_column = max(0, math.floor((x0 - self.left) / self.pitch_x - 1e-9))
        last_column = min(self.columns - 1, math.floor((x1 - self.left) / self.pitch_x + 1e-9))
        first_row = max(0, math.floor((y0 - self.bottom) / self.pitch_y - 1e-9))
        last_row = min(self.rows - 1, math.floor((y1 - self.bottom) / self.pitch_y + 1e-9))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]


def main():
    parser = argparse.ArgumentParser(description="windows of the sign-off DRC that a metal change touches")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--masters", nargs="+",
                        default=["fakeregfile_128x64", "fakeram7_256x32", "fakeram7_128x64"])
    parser.add_argument("--halo", type=float, default=0.1,
                        help="um around each shape, for markers beside it")
    parser.add_argument("--output", required=True)
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    arguments = parser.parse_args()

    tech = read_tech_lef(arguments.tech_lef)
    macros = {}
    for path in arguments.macro_lef:
        name, width, height, box = read_macro_lef(path)
        macros[name] = (width, height, box)
    missing = [master for master in arguments.masters if master not in macros]
    if missing:
        fail(f"no LEF given for {' '.join(missing)}")

    base = Def(arguments.base_def, tech)
    changed = Def(arguments.changed_def, tech)
    if base.die != changed.die:
        fail(f"the die areas differ: {base.die} and {changed.die}")
    grid = Grid(changed.die)

    routing = collections.defaultdict(list)
    added = removed = 0
    changed_nets = 0
    for net in sorted(set(base.nets) | set(changed.nets)):
        before = base.nets.get(net, collections.Counter())
        after = changed.nets.get(net, collections.Counter())
        gained, lost = after - before, before - after
        if not gained and not lost:
            continue
        changed_nets += 1
        touched = collections.defaultdict(lambda: [0, 0])
        for shapes, source, slot in ((gained, changed, 0), (lost, base, 1)):
            for key, count in shapes.items():
                for window in grid.windows(source.box(key), arguments.halo):
                    touched[window][slot] += count
        added += sum(gained.values())
        removed += sum(lost.values())
        for window, counts in touched.items():
            routing[window].append((net, counts))

    reasons = collections.defaultdict(list)
    for window, nets in routing.items():
        names = " ".join(net for net, _ in nets[:3]) + (" ..." if len(nets) > 3 else "")
        plus, minus = (sum(counts[slot] for _, counts in nets) for slot in (0, 1))
        reasons[window].append(f"routing of {len(nets)} nets +{plus} -{minus} shapes ({names})")

    instances = changed.instances(set(arguments.masters))
    for master in arguments.masters:
        if not any(instance[1] == master for instance in instances):
            fail(f"{arguments.changed_def} places no {master}")
    pin_windows = set()
    for name, master, x, y, orient in instances:
        width, height, box = macros[master]
        pins = place_box(box, width, height, x, y, orient)
        for window in grid.windows(pins, arguments.halo):
            reasons[window].append(f"pins of {name}")
            pin_windows.add(window)

    with open(arguments.output, "w") as handle:
        handle.write(f"layout {changed.sha} {arguments.changed_def}\n")
        handle.write(f"base {base.sha} {arguments.base_def}\n")
        handle.write("die {:.3f} {:.3f} {:.3f} {:.3f} {} {}\n".format(*changed.die, grid.columns, grid.rows))
        for column, row in sorted(reasons):
            handle.write("window {} {} {:.3f} {:.3f} {:.3f} {:.3f} {}\n".format(
                column, row, *grid.window(column, row), "; ".join(reasons[(column, row)])))

    routed = set(routing)
    print(f"{arguments.changed_def} against {arguments.base_def}: {changed_nets} nets changed, "
          f"{added} shapes added, {removed} removed")
    print(f"windows of {grid.columns} x {grid.rows} on the die, {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    print(f"windows with changed routing: {len(routed)}")
    print(f"windows at the pins of {len(instances)} macros: {len(pin_windows)}")
    print(f"windows listed: {len(reasons)} in {arguments.output}")


if __name__ == "__main__":
    main()
