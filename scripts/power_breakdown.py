#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "workload_ns",
)

# enable of each macro clock pin, active high in the kit's views
ENABLE_PINS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNNAMED = "logic named by synthesis"
TOP_CELLS = "top-level cells"
CLOCK_TREE = "clock tree"
HOLD = "hold buffers"
TIMING_REPAIR = "timing repair cells"
ELECTRICAL_REPAIR = "port and electrical repair buffers"
SPARES = "spare cells"
FILL = "fill, tap and decap"
OWN_ROWS = (UNNAMED, TOP_CELLS, CLOCK_TREE, HOLD, TIMING_REPAIR, ELECTRICAL_REPAIR, SPARES, FILL)

CLOCK_KINDS = (
    "root and trunk buffers",
    "leaf buffers",
    "macro branch buffers",
    "delay buffers",
    "register clock gates",
    "macro clock gates",
    "clock muxes and other cells",
)

IDLE_FRACTION = 0.01
RATE_MATCH = 0.005
SUM_TOLERANCE_MW = 0.001


class BreakdownError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: missing")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


# liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<comment>/\*.*?\*/)|(?P<continued>\\\n)|(?P<newline>\n)|(?P<space>[ \t\r]+)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)',
    re.S,
)


def liberty_tokens(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise BreakdownError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            tokens.append(("newline", value, line))
        elif kind in ("string", "punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class LibertyParser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = liberty_tokens(path, text)
        self.index = 0

    def peek(self, skip_newlines=True):
        while skip_newlines and self.tokens[self.index][0] == "newline":
            self.index += 1
        return self.tokens[self.index]

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        self.index += 1
        return token

    def fail(self, token, message):
        raise BreakdownError(f"{self.path}:{token[2]}: {message}")

    def statements(self, closing):
        items = []
        while True:
            token = self.peek()
            if token[0] == "end":
                if closing:
                    self.fail(token, "file ends inside a group")
                return items
            if token[1] == "}" and token[0] == "punct":
                if not closing:
                    self.fail(token, "unmatched '}'")
                self.take()
                return items
            if token[1] == ";" and token[0] == "punct":
                self.take()
                continue
            items.append(self.statement())

    def statement(self):
        name = self.take()
        if name[0] not in ("word", "string"):
            self.fail(name, f"expected a name, found {name[1]!r}")
        token = self.take()
        if token[1] == ":" and token[0] == "punct":
            value = []
            while True:
                part = self.take(skip_newlines=False)
                if part[0] in ("newline", "end") or (part[0] == "punct" and part[1] == ";"):
                    break
                if part[0] == "punct" and part[1] in "{}":
                    self.fail(part, f"unexpected '{part[1]}' in attribute {name[1]}")
                value.append(part[1])
            if not value:
                self.fail(name, f"attribute {name[1]} has no value")
            return ("attribute", name[1], " ".join(value).strip('"'))
        if token[1] == "(" and token[0] == "punct":
            arguments = []
            while True:
                part = self.take()
                if part[0] == "end":
                    self.fail(part, f"file ends inside the arguments of {name[1]}")
                if part[0] == "punct" and part[1] == ")":
                    break
                if part[0] == "punct" and part[1] == ",":
                    continue
                if part[0] == "punct":
                    self.fail(part, f"unexpected '{part[1]}' in the arguments of {name[1]}")
                arguments.append(part[1].strip('"'))
            following = self.peek()
            if following[0] == "punct" and following[1] == "{":
                self.take()
                return ("group", name[1], arguments, self.statements(closing=True))
            if following[0] == "punct" and following[1] == ";":
                self.take()
            return ("complex", name[1], arguments)
        self.fail(token, f"expected ':' or '(' after {name[1]}, found {token[1]!r}")


def attribute(group, name):
    for item in group[3]:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def children(group, name):
    return [item for item in group[3] if item[0] == "group" and item[1] == name]


def numbers(path, values, context):
    result = []
    for text in values:
        for field in text.split(","):
            try:
                result.append(float(field))
            except ValueError:
                raise BreakdownError(f"{path}: {context}: cannot read value {field!r}")
    if not result:
        raise BreakdownError(f"{path}: {context}: empty table")
    return result


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def liberty_units(path, library):
    voltage = attribute(library, "voltage_unit")
    match = re.fullmatch(r"([0-9.]+)\s*([munpf]?)V", voltage or "")
    if not match:
        raise BreakdownError(f"{path}: no voltage_unit that can be read")
    volts = float(match.group(1)) * UNIT_SCALE[match.group(2)]
    capacitance = [item for item in library[3] if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if len(capacitance) != 1 or len(capacitance[0][2]) != 2:
        raise BreakdownError(f"{path}: no capacitive_load_unit that can be read")
    value, unit = capacitance[0][2]
    unit_match = re.fullmatch(r"([fpnum]?)f", unit.lower())
    if not unit_match:
        raise BreakdownError(f"{path}: capacitive_load_unit {unit!r} is not a farad unit")
    farads = float(value) * UNIT_SCALE[unit_match.group(1)]
    return farads * volts * volts


def read_macro_liberty(path):
    parser = LibertyParser(path, read_text(path))
    top = parser.statements(closing=False)
    libraries = [item for item in top if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise BreakdownError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    energy_unit = liberty_units(path, library)
    cells = {}
    for cell in children(library, "cell"):
        pins = {}
        for kind in ("pin", "bus"):
            for pin in children(cell, kind):
                tables = []
                for power in children(pin, "internal_power"):
                    edges = {}
                    for edge in ("rise_power", "fall_power"):
                        groups = children(power, edge)
                        if len(groups) != 1:
                            raise BreakdownError(f"{path}: pin {pin[2][0]} has {len(groups)} {edge} tables")
                        values = [item[2] for item in groups[0][3] if item[0] == "complex" and item[1] == "values"]
                        if len(values) != 1:
                            raise BreakdownError(f"{path}: pin {pin[2][0]}: {edge} has no values")
                        edges[edge] = numbers(path, values[0], f"pin {pin[2][0]} {edge}")
                    tables.append({
                        "when": attribute(power, "when"),
                        "related_pin": attribute(power, "related_pin"),
                        "rise": edges["rise_power"],
                        "fall": edges["fall_power"],
                    })
                related = set()
                for timing in children(pin, "timing"):
                    if attribute(timing, "related_pin"):
                        related.add(attribute(timing, "related_pin").strip('"'))
                pins[pin[2][0]] = {
                    "direction": attribute(pin, "direction"),
                    "clock": attribute(pin, "clock") == "true",
                    "power": tables,
                    "related": related,
                }
        cells[cell[2][0]] = {"pins": pins, "energy_unit": energy_unit, "file": os.path.basename(path)}
    if not cells:
        raise BreakdownError(f"{path}: no cell")
    return cells


def clock_pin_energy(path, master, pin_name, pin):
    tables = pin["power"]
    if not tables:
        raise BreakdownError(f"{path}: clock pin {master}/{pin_name} has no internal power table")
    if len(tables) > 1 or tables[0]["when"] or tables[0]["related_pin"]:
        raise BreakdownError(f"{path}: clock pin {master}/{pin_name} has conditional power tables, which this split does not weigh")
    rise = tables[0]["rise"]
    fall = tables[0]["fall"]
    flat = len(set(rise)) == 1 and len(set(fall)) == 1
    energy = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2
    return energy, flat


# sign-off folder

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: figure {name} is missing or not a number")
    periods = {}
    for name, value in figures.items():
        match = re.fullmatch(r"period_(.+)_ns", name)
        if match:
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
                raise BreakdownError(f"{path}: figure {name} is not a period")
            periods[match.group(1)] = value
    if not periods:
        raise BreakdownError(f"{path}: no clock periods (period_CLOCK_ns)")
    return report, figures, periods


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise BreakdownError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
    instances = []
    names = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER):
            raise BreakdownError(f"{path}:{number}: expected {len(INSTANCE_HEADER)} tab-separated fields, found {len(fields)}")
        name, master = fields[0], fields[1]
        if not name or not master:
            raise BreakdownError(f"{path}:{number}: empty instance or cell name")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a power field is not a number")
        # Liberty internal power may be negative on some arcs, so only the
        # other two fields must not be
        if min(switching, leakage) < 0 or abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f"{path}:{number}: power fields are negative or do not add up to total_w")
        if name in names:
            raise BreakdownError(f"{path}:{number}: instance {name} is listed twice")
        names.add(name)
        instances.append((name, master, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    applied = False
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        if not line.strip():
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            if applied:
                raise BreakdownError(f"{path}:{number}: activity set after the loop that applies it")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: toggle rate or probability is not a number")
            if rate < 0 or not 0 <= probability <= 1:
                raise BreakdownError(f"{path}:{number}: toggle rate or probability out of range")
            activity[match.group(1).replace("\\", "")] = (rate, probability)
            continue
        if not applied and line.startswith("foreach "):
            applied = True
            continue
        if applied:
            continue
        raise BreakdownError(f"{path}:{number}: cannot read {line[:60]!r}")
    if not applied or not activity:
        raise BreakdownError(f"{path}: no activity, or no loop that applies it")
    return activity


def read_clock_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    clock_cells = set()
    sequential = set()
    finished = False
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        if not line.strip() or line.startswith("[WARNING") or line.startswith("[INFO"):
            continue
        fields = line.split()
        if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            clock_cells.add(fields[2])
        elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
            sequential.add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            pass
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise BreakdownError(f"{path}:{number}: cannot read {line[:60]!r}")
    if not finished:
        raise BreakdownError(f"{path}: the clock grouping did not finish")
    if not clock_cells or not sequential:
        raise BreakdownError(f"{path}: no clock or sequential group")
    return clock_cells, sequential


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except FileNotFoundError:
        raise BreakdownError(f"{path}: missing")
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    value = limits.get("power", {}).get("macro_mw")
    if value is None:
        raise BreakdownError(f"{path}: no [power] macro_mw")
    return value


# analysis

def stem(name):
    return re.sub(r"\d+", "#", name)


def own_row(name, clock_cells):
    if name in clock_cells:
        return CLOCK_TREE
    if re.fullmatch(r"_[\d_]+", name):
        return UNNAMED
    if re.fullmatch(r"hold\d+", name):
        return HOLD
    if re.fullmatch(r"(rebuffer|remap|split)\d+", name):
        return TIMING_REPAIR
    if re.fullmatch(r"(input|output|load_slew|wire|max_length|fanout)\d+", name):
        return ELECTRICAL_REPAIR
    if name.startswith("spare_"):
        return SPARES
    return TOP_CELLS


def clock_kind(name, master, macro_wrappers):
    if master.startswith("ICG"):
        if any(name.startswith(wrapper + ".") for wrapper in macro_wrappers):
            return "macro clock gates"
        return "register clock gates"
    if re.match(r"(BUF|INV|CKINV|HB)", master):
        if "delay" in name:
            return "delay buffers"
        if "sram" in name or "macro" in name:
            return "macro branch buffers"
        if "leaf" in name:
            return "leaf buffers"
        return "root and trunk buffers"
    return "clock muxes and other cells"


def near(rate, reference):
    return reference > 0 and abs(rate - reference) <= RATE_MATCH * reference


def check_sum(folder, name, measured, figure):
    if abs(measured - figure) > max(SUM_TOLERANCE_MW, 1e-4 * abs(figure)):
        raise BreakdownError(f"{folder}: the instance report gives {measured:.4f} mW for {name}, the sign-off {figure:.4f} mW")


class Run:
    def __init__(self, folder, label, limits, signals):
        self.folder = folder
        self.report, self.figures, periods = read_report(folder)
        self.label = label or self.report.get("name") or os.path.basename(os.path.normpath(folder))
        self.instances = read_instances(folder)
        libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
        if not libraries:
            raise BreakdownError(f"{os.path.join(folder, 'power')}: no macro Liberty files (macro*.lib)")
        self.cells = {}
        for path in libraries:
            for master, cell in read_macro_liberty(path).items():
                cell["path"] = path
                self.cells[master] = cell
        self.activity = read_activity(folder)
        self.clock_cells, sequential = read_clock_groups(folder)

        self.clock_rates = {}
        for clock in periods:
            if clock not in self.activity:
                raise BreakdownError(f"{folder}: clock {clock} has a period but no port activity")
            if self.activity[clock][0] > 0:
                self.clock_rates[clock] = self.activity[clock][0]
        if not self.clock_rates:
            raise BreakdownError(f"{folder}: no clock toggles in the activity")

        self.pins = {}
        for key, value in self.activity.items():
            instance, _, pin = key.rpartition(".")
            if instance:
                self.pins.setdefault(instance, {})[pin] = value

        by_name = {item[0]: item for item in self.instances}
        for name in self.clock_cells | sequential:
            if name not in by_name:
                raise BreakdownError(f"{folder}: clocks.log names {name}, which the instance report lacks")
        self.macros = [item for item in self.instances if item[1] in self.cells]
        if not self.macros:
            raise BreakdownError(f"{folder}: no instance of a macro of the Liberty files")
        macro_names = {item[0] for item in self.macros}
        self.registers = [by_name[name] for name in sorted(sequential - macro_names)]
        self.macro_wrappers = {name.rpartition(".")[0] for name in macro_names if "." in name}

        self.check_totals(limits)
        self.signals = []
        for signal in signals:
            if signal not in self.activity:
                raise BreakdownError(f"{folder}: no activity for signal {signal}")
            self.signals.append((signal, self.activity[signal]))

    def check_totals(self, limits):
        figures = self.figures
        for index, figure in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
            check_sum(self.folder, figure.replace("_mw", ""), sum(item[index] for item in self.instances), figures[figure])
        self.fixed_mw = figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"] - figures["leakage_power_mw"]
        self.macro_liberty_mw = sum(item[5] for item in self.macros)
        if self.fixed_mw < -SUM_TOLERANCE_MW:
            raise BreakdownError(f"{self.folder}: power_mw is below the sum of its classes")
        check_sum(self.folder, "the fixed macro adder", figures["macro_power_mw"] - self.macro_liberty_mw, self.fixed_mw)
        clock_mw = sum(item[5] for item in self.instances if item[0] in self.clock_cells)
        check_sum(self.folder, "the clock network", clock_mw, figures["clock_power_mw"])
        register_mw = sum(item[5] for item in self.registers)
        check_sum(self.folder, "the registers", register_mw, figures["sequential_power_mw"])
        named = self.clock_cells | {item[0] for item in self.registers} | {item[0] for item in self.macros}
        combinational_mw = sum(item[5] for item in self.instances if item[0] not in named)
        check_sum(self.folder, "the combinational cells", combinational_mw, figures["combinational_power_mw"])
        self.limits_mw = None
        if limits is not None:
            total = 0.0
            for item in self.macros:
                value = limits.get(item[1]) if isinstance(limits, dict) else limits
                if not isinstance(value, (int, float)):
                    raise BreakdownError(f"the limits give no macro_mw for {item[1]}")
                total += value
            self.limits_mw = total
            check_sum(self.folder, "the fixed macro adder against the limits", self.fixed_mw, total)

    def cell_rate(self, name):
        pins = self.pins.get(name)
        if not pins:
            raise BreakdownError(f"{self.folder}: no activity for any pin of {name}")
        return max(rate for rate, _ in pins.values())

    def clock_of_rate(self, rate):
        for clock, reference in self.clock_rates.items():
            if near(rate, reference):
                return clock
        return None

    def macro_pin_clock(self, instance, pin, rate):
        clock = self.clock_of_rate(rate)
        if clock:
            return clock
        activity = self.activity[f"{instance}.{pin}"]
        found = set()
        for name, master, *_ in self.instances:
            if master.startswith("ICG") and self.pins.get(name, {}).get("GCLK") == activity:
                found.add(self.clock_of_rate(self.pins[name].get("CLK", (0, 0))[0]))
        if len(found) != 1 or None in found:
            raise BreakdownError(f"{self.folder}: cannot tell the clock of {instance}.{pin}")
        return found.pop()

    def macro_pins(self):
        rows = []
        for name, master, internal, switching, leakage, total in self.macros:
            cell = self.cells[master]
            clock_pins = sorted(pin for pin, data in cell["pins"].items() if data["clock"])
            if not clock_pins:
                raise BreakdownError(f"{cell['path']}: {master} has no clock pin")
            pin_total = 0.0
            for pin in clock_pins:
                key = f"{name}.{pin}"
                if key not in self.activity:
                    raise BreakdownError(f"{self.folder}: no activity for macro clock pin {key}")
                rate = self.activity[key][0]
                energy, flat = clock_pin_energy(cell["path"], master, pin, cell["pins"][pin])
                power = energy * cell["energy_unit"] * rate * 1e3
                pin_total += power
                enable = ENABLE_PINS.get(pin)
                if enable is None or enable not in cell["pins"] or pin not in cell["pins"][enable]["related"]:
                    raise BreakdownError(f"{cell['path']}: no enable pin timed against {master}/{pin}")
                enable_key = f"{name}.{enable}"
                if enable_key not in self.activity:
                    raise BreakdownError(f"{self.folder}: no activity for macro enable {enable_key}")
                clock = self.macro_pin_clock(name, pin, rate)
                rows.append({
                    "instance": name,
                    "master": master,
                    "pin": pin,
                    "key": key,
                    "clock": clock,
                    "rate": rate,
                    "clock_rate": self.clock_rates[clock],
                    "energy_pj": energy * cell["energy_unit"] * 1e12,
                    "flat": flat,
                    "power": power,
                    "enable": enable,
                    "duty": self.activity[enable_key][1],
                })
            if pin_total > internal * (1 + 1e-4) + 1e-9:
                raise BreakdownError(f"{self.folder}: the clock pins of {name} take {pin_total:.4f} mW, more than its {internal:.4f} mW of internal power")
        return rows


# tables

class Table:
    def __init__(self, title, key, columns, compare_columns, change=None, shared=(), labelled=False):
        self.title = title
        self.labelled = labelled
        self.key = key
        self.shared = list(shared)
        self.columns = columns
        self.compare_columns = compare_columns
        self.change = change
        self.rows = []
        self.notes = []

    def add(self, key, values, shared=()):
        self.rows.append((key, list(shared), values))


def format_value(value, spec):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return format(value, spec)


def render_cells(table, runs):
    compare = len(runs) > 1
    names = table.compare_columns if compare else [column[0] for column in table.columns]
    specs = dict(table.columns)
    header = [table.key] + table.shared
    for run in runs:
        if table.labelled:
            header += [run.label]
        else:
            header += [f"{name}, {run.label}" if compare else name for name in names]
    if compare and table.change:
        header.append(f"change in {table.change}")
    body = []
    for key, shared, values in table.rows:
        line = [key] + [str(item) for item in shared]
        for index in range(len(runs)):
            run_values = values[index] if index < len(values) else None
            line += [format_value(None if run_values is None else run_values.get(name), specs[name]) for name in names]
        if compare and table.change:
            first, second = (values[index].get(table.change) if index < len(values) and values[index] else None for index in (0, 1))
            if isinstance(first, float) and isinstance(second, float):
                line.append(format(second - first, "+" + specs[table.change]))
            else:
                line.append("-")
        body.append(line)
    return header, body


def render_rst(table, runs):
    header, body = render_cells(table, runs)
    lines = [f".. list-table:: {table.title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    for note in table.notes:
        lines += [note, ""]
    return "\n".join(lines)


def render_plain(table, runs):
    header, body = render_cells(table, runs)
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    lines = [table.title, "-" * len(table.title)]
    for row in [header] + body:
        cells = [row[0].ljust(widths[0])]
        cells += [cell.ljust(width) if index < len(table.shared) else cell.rjust(width)
                  for index, (cell, width) in enumerate(zip(row[1:], widths[1:]))]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    for note in table.notes:
        lines += [note, ""]
    return "\n".join(lines)


def share(part, whole):
    return 100.0 * part / whole if whole else None


def summary_table(runs):
    table = Table("Runs", "Item", [("value", "")], ["value"], labelled=True)
    for key, getter in (
        ("level", lambda run: run.report.get("name", "-")),
        ("verdict", lambda run: run.report.get("verdict", "-")),
        ("workload window (ns)", lambda run: f"{run.figures['workload_ns']:.1f}"),
        ("power (mW)", lambda run: f"{run.figures['power_mw']:.2f}"),
    ):
        table.add(key, [{"value": str(getter(run))} for run in runs])
    return table


def class_tables(runs):
    columns = [("mW", ".3f"), ("share (%)", ".1f")]
    by_type = Table("Power by type (sign-off figures)", "Type", columns, ["mW", "share (%)"], "mW")
    for key, getter in (
        ("internal", lambda run: run.figures["internal_power_mw"]),
        ("switching", lambda run: run.figures["switching_power_mw"]),
        ("leakage", lambda run: run.figures["leakage_power_mw"]),
        ("fixed macro adder", lambda run: run.fixed_mw),
        ("total", lambda run: run.figures["power_mw"]),
    ):
        by_type.add(key, [{"mW": getter(run), "share (%)": share(getter(run), run.figures["power_mw"])} for run in runs])
    by_type.notes.append(
        "The fixed macro adder is power_mw less the internal, switching and leakage figures. "
        "It equals macro_power_mw less the macros' own power in the instance report"
        + (", and the limits' macro_mw summed over the macros." if runs[0].limits_mw is not None else "."))

    by_group = Table("Power by group (sign-off figures)", "Group", columns, ["mW", "share (%)"], "mW")
    for key, getter in (
        ("clock network", lambda run: run.figures["clock_power_mw"]),
        ("registers", lambda run: run.figures["sequential_power_mw"]),
        ("combinational", lambda run: run.figures["combinational_power_mw"]),
        ("standard cells", lambda run: run.figures["clock_power_mw"] + run.figures["sequential_power_mw"] + run.figures["combinational_power_mw"]),
        ("macros, Liberty views", lambda run: run.macro_liberty_mw),
        ("macros, fixed adder", lambda run: run.fixed_mw),
        ("total", lambda run: run.figures["power_mw"]),
    ):
        by_group.add(key, [{"mW": getter(run), "share (%)": share(getter(run), run.figures["power_mw"])} for run in runs])
    by_group.notes.append(
        "The clock network, registers and combinational cells of the instance report, grouped as in power/clocks.log, "
        f"match these figures within {SUM_TOLERANCE_MW} mW.")
    return [by_type, by_group]


def unit_table(runs):
    columns = [("instances", "d"), ("standard cells (mW)", ".3f"), ("macros (mW)", ".3f"), ("total (mW)", ".3f"), ("share (%)", ".1f")]
    table = Table("Power by unit (instance report)", "Unit or kind", columns, ["instances", "total (mW)"], "total (mW)")
    totals = []
    stems = set()
    for run in runs:
        rows = {}
        for name, master, internal, switching, leakage, total in run.instances:
            macro = master in run.cells
            if "." in name:
                row = name.split(".")[0]
            elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
                row = FILL
            else:
                row = own_row(name, run.clock_cells)
                if row == TOP_CELLS:
                    stems.add(stem(name))
            entry = rows.setdefault(row, [0, 0.0, 0.0])
            entry[0] += 1
            entry[2 if macro else 1] += total
        totals.append(rows)
    units = [row for row in totals[0] if row not in OWN_ROWS]
    units += [row for rows in totals[1:] for row in rows if row not in OWN_ROWS and row not in units]
    units.sort(key=lambda row: -(totals[0][row][1] + totals[0][row][2]) if row in totals[0] else 0)
    for row in units + [row for row in OWN_ROWS if any(row in rows for rows in totals)]:
        values = []
        for run, rows in zip(runs, totals):
            if row in rows:
                count, standard, macro = rows[row]
                values.append({"instances": count, "standard cells (mW)": standard, "macros (mW)": macro,
                               "total (mW)": standard + macro, "share (%)": share(standard + macro, run.figures["power_mw"])})
            else:
                values.append(None)
        table.add(row, values)
    table.add("fixed macro adder", [{"macros (mW)": run.fixed_mw, "total (mW)": run.fixed_mw,
                                     "share (%)": share(run.fixed_mw, run.figures["power_mw"])} for run in runs])
    table.add("total", [{"instances": len(run.instances),
                         "standard cells (mW)": sum(item[5] for item in run.instances if item[1] not in run.cells),
                         "macros (mW)": run.macro_liberty_mw + run.fixed_mw,
                         "total (mW)": sum(item[5] for item in run.instances) + run.fixed_mw,
                         "share (%)": share(sum(item[5] for item in run.instances) + run.fixed_mw, run.figures["power_mw"])}
                        for run in runs])
    table.notes.append(
        "A hierarchical name goes to its first level. Of the top-level names, clock tree cells are those of the "
        "clock group in power/clocks.log, logic named by synthesis has a bare number (_12345_), hold buffers are "
        "holdN, timing repair cells rebufferN, remapN and splitN, port and electrical repair buffers inputN, outputN, "
        "load_slewN, wireN, max_lengthN and fanoutN, and spare cells spare_*. Fill, tap and decap are found by cell "
        "(FILLER*, DECAP*, TAPCELL*). "
        + ("The other top-level cells are named " + ", ".join(sorted(stems)) + " (# for a number)."
           if stems else "No other top-level cell is left."))
    return table


def macro_tables(runs, pins_by_run):
    pin_table = Table("Macro clock pins", "Pin", [("edges (MHz)", ".1f"), ("energy (pJ)", ".3f"), ("internal (mW)", ".3f")],
                      ["edges (MHz)", "internal (mW)"], "internal (mW)", shared=["clock"])
    keys = []
    for pins in pins_by_run:
        keys += [pin["key"] for pin in pins if pin["key"] not in keys]
    for key in keys:
        values = []
        clock = None
        for pins in pins_by_run:
            pin = next((item for item in pins if item["key"] == key), None)
            if pin is None:
                values.append(None)
                continue
            clock = clock or pin["clock"]
            values.append({"edges (MHz)": pin["rate"] / 2 / 1e6, "energy (pJ)": pin["energy_pj"], "internal (mW)": pin["power"]})
        pin_table.add(key, values, shared=[clock])
    pin_table.add("total", [{"internal (mW)": sum(pin["power"] for pin in pins)} for pins in pins_by_run], shared=[""])
    pin_table.notes.append(
        "Each pin's internal power is its toggle rate times the mean of its Liberty rise and fall energy. "
        "The register file's two clock pins are split this way, and what is left of its internal power "
        "belongs to its other pins.")
    if any(not pin["flat"] for pins in pins_by_run for pin in pins):
        pin_table.notes.append("Some clock pin energy tables vary with slew; the mean of each table is used.")

    columns = [("clock pins (mW)", ".3f"), ("other pins and outputs (mW)", ".3f"), ("leakage (mW)", ".3f"), ("total (mW)", ".3f")]
    macro_table = Table("Macros", "Instance", columns, ["clock pins (mW)", "total (mW)"], "total (mW)", shared=["cell"])
    names = []
    for run in runs:
        names += [item[0] for item in run.macros if item[0] not in names]
    for name in names:
        values = []
        master = None
        for run, pins in zip(runs, pins_by_run):
            item = next((entry for entry in run.macros if entry[0] == name), None)
            if item is None:
                values.append(None)
                continue
            master = item[1]
            clock = sum(pin["power"] for pin in pins if pin["instance"] == name)
            values.append({"clock pins (mW)": clock, "other pins and outputs (mW)": item[2] - clock + item[3],
                           "leakage (mW)": item[4], "total (mW)": item[5]})
        macro_table.add(name, values, shared=[master])
    macro_table.add("fixed macro adder", [{"total (mW)": run.fixed_mw} for run in runs], shared=[""])
    macro_table.add("total", [{"clock pins (mW)": sum(pin["power"] for pin in pins),
                               "other pins and outputs (mW)": sum(item[2] + item[3] for item in run.macros) - sum(pin["power"] for pin in pins),
                               "leakage (mW)": sum(item[4] for item in run.macros),
                               "total (mW)": run.macro_liberty_mw + run.fixed_mw}
                              for run, pins in zip(runs, pins_by_run)], shared=[""])
    notes = []
    for run in runs:
        count = len(run.macros)
        text = f"{run.label}: the fixed adder is {run.fixed_mw:.3f} mW for {count} macros"
        if run.limits_mw is not None:
            text += f", as the limits' macro_mw give ({run.limits_mw:.3f} mW)"
        notes.append(text + ".")
    macro_table.notes.append(" ".join(notes))
    return [pin_table, macro_table]


def clock_tables(runs):
    columns = [("cells", "d"), ("internal (mW)", ".3f"), ("switching (mW)", ".3f"), ("leakage (mW)", ".3f"), ("total (mW)", ".3f")]
    kinds = Table("Clock network by kind", "Kind", columns, ["cells", "total (mW)"], "total (mW)")
    clocks = Table("Clock network by clock", "Clock", [("cells", "d"), ("total (mW)", ".3f")], ["cells", "total (mW)"], "total (mW)")
    by_kind = []
    by_clock = []
    for run in runs:
        kind_rows = {}
        clock_rows = {}
        for name, master, internal, switching, leakage, total in run.instances:
            if name not in run.clock_cells:
                continue
            entry = kind_rows.setdefault(clock_kind(name, master, run.macro_wrappers), [0, 0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, internal, switching, leakage, total)):
                entry[index] += value
            rate = run.cell_rate(name)
            clock = run.clock_of_rate(rate) or ("behind clock gates" if rate > 0 else "no edges")
            entry = clock_rows.setdefault(clock, [0, 0.0])
            entry[0] += 1
            entry[1] += total
        by_kind.append(kind_rows)
        by_clock.append(clock_rows)
    for kind in CLOCK_KINDS:
        values = []
        for rows in by_kind:
            entry = rows.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
            values.append(dict(zip([column[0] for column in columns], entry)))
        kinds.add(kind, values)
    kinds.add("total", [{"cells": len(run.clock_cells), "total (mW)": run.figures["clock_power_mw"]} for run in runs])
    kinds.notes.append(
        "The clock network is the clock group of power/clocks.log. Gates are found by cell (ICG*), macro clock gates "
        "being those under a macro's wrapper. Buffers are sorted by name: delay buffers hold 'delay', macro branch "
        "buffers 'sram' or 'macro', leaf buffers 'leaf'.")
    order = list(runs[0].clock_rates) + ["behind clock gates", "no edges"]
    for clock in order:
        if any(clock in rows for rows in by_clock):
            clocks.add(clock, [dict(zip(["cells", "total (mW)"], rows.get(clock, [0, 0.0]))) for rows in by_clock])
    clocks.add("total", [{"cells": len(run.clock_cells), "total (mW)": run.figures["clock_power_mw"]} for run in runs])
    clocks.notes.append("Each cell goes to the clock whose rate its fastest pin toggles at.")
    return [kinds, clocks]


def register_table(runs):
    columns = [("registers", "d"), ("mW", ".3f"), ("share of registers (%)", ".1f")]
    table = Table("Registers by clock", "Clock", columns, ["registers", "mW"], "mW")
    results = []
    idle_units = []
    labels = []
    for run in runs:
        rows = {}
        units = {}
        for name, master, internal, switching, leakage, total in run.registers:
            pins = run.pins.get(name, {})
            clock_pin = next((pins[pin] for pin in ("CLK", "CK", "clk") if pin in pins), None)
            output = next((pins[pin] for pin in ("QN", "Q") if pin in pins), None)
            if clock_pin is None or output is None:
                raise BreakdownError(f"{run.folder}: no activity for the clock or output pin of register {name}")
            clock = run.clock_of_rate(clock_pin[0])
            if clock:
                idle = output[0] < IDLE_FRACTION * clock_pin[0] / 2
                row = f"{clock}, free-running, output changes on {'under' if idle else 'at least'} 1% of edges"
                if idle:
                    entry = units.setdefault(name.split(".")[0] if "." in name else TOP_CELLS, [0, 0.0])
                    entry[0] += 1
                    entry[1] += total
            elif clock_pin[0] > 0:
                row = "gated clock"
            else:
                row = "no clock edges"
            entry = rows.setdefault(row, [0, 0.0])
            entry[0] += 1
            entry[1] += total
        results.append(rows)
        idle_units.append(units)
        for clock in run.clock_rates:
            for kind in ("at least", "under"):
                row = f"{clock}, free-running, output changes on {kind} 1% of edges"
                if row not in labels:
                    labels.append(row)
    labels += ["gated clock", "no clock edges"]
    for row in labels:
        if any(row in rows for rows in results):
            values = []
            for run, rows in zip(runs, results):
                count, power = rows.get(row, [0, 0.0])
                values.append({"registers": count, "mW": power, "share of registers (%)": share(power, run.figures["sequential_power_mw"])})
            table.add(row, values)
    table.add("total", [{"registers": len(run.registers), "mW": run.figures["sequential_power_mw"], "share of registers (%)": 100.0} for run in runs])
    table.notes.append(
        "Registers are the sequential group of power/clocks.log less the macros. A register is free-running when its "
        "clock pin toggles at the rate of a clock port, and an output change is one transition of Q or QN.")

    idle = Table("Free-running registers whose output changes on under 1% of edges, by unit", "Unit",
                 [("registers", "d"), ("mW", ".3f")], ["registers", "mW"], "mW")
    names = []
    for units in idle_units:
        names += [name for name in sorted(units, key=lambda unit: -units[unit][1]) if name not in names]
    for name in names:
        idle.add(name, [dict(zip(["registers", "mW"], units.get(name, [0, 0.0]))) for units in idle_units])
    idle.add("total", [dict(zip(["registers", "mW"], [sum(entry[0] for entry in units.values()),
                                                        sum(entry[1] for entry in units.values())])) for units in idle_units])
    return [table, idle]


def enable_table(runs, pins_by_run):
    columns = [("duty (%)", ".1f"), ("edges kept (%)", ".1f"), ("pin (mW)", ".3f"), ("gated (mW)", ".3f"), ("saving (mW)", ".3f")]
    table = Table("Macro enables and clock gating", "Pin", columns, ["duty (%)", "pin (mW)", "saving (mW)"], "pin (mW)", shared=["enable"])
    keys = []
    for pins in pins_by_run:
        keys += [pin["key"] for pin in pins if pin["key"] not in keys]
    for key in keys:
        values = []
        enable = None
        for pins in pins_by_run:
            pin = next((item for item in pins if item["key"] == key), None)
            if pin is None:
                values.append(None)
                continue
            enable = pin["enable"]
            gated = pin["energy_pj"] * 1e-12 * pin["clock_rate"] * pin["duty"] * 1e3
            values.append({"duty (%)": 100 * pin["duty"], "edges kept (%)": 100 * pin["rate"] / pin["clock_rate"],
                           "pin (mW)": pin["power"], "gated (mW)": gated, "saving (mW)": pin["power"] - gated})
        table.add(key, values, shared=[enable])
    totals = []
    for pins in pins_by_run:
        gated = sum(pin["energy_pj"] * 1e-12 * pin["clock_rate"] * pin["duty"] * 1e3 for pin in pins)
        power = sum(pin["power"] for pin in pins)
        totals.append({"pin (mW)": power, "gated (mW)": gated, "saving (mW)": power - gated})
    table.add("total", totals, shared=[""])
    table.notes.append(
        "The duty is the static probability of the enable over the workload. Edges kept is the pin's edge rate over "
        "its clock's. Gated is the pin's power if it toggled only on enabled edges, and the saving is the pin's power "
        "less that. The gates' own power is not counted.")
    return table


def signal_table(runs):
    table = Table("Signals", "Signal", [("static probability", ".4f"), ("transitions per us", ".2f")],
                  ["static probability", "transitions per us"], "static probability")
    for index, (signal, _) in enumerate(runs[0].signals):
        table.add(signal, [{"static probability": run.signals[index][1][1], "transitions per us": run.signals[index][1][0] / 1e6} for run in runs])
    return table


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off output folder.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--compare", metavar="FOLDER", help="second sign-off folder, shown beside the first")
    parser.add_argument("--label", help="name of the first folder's columns")
    parser.add_argument("--compare-label", help="name of the second folder's columns")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the fixed adder must match")
    parser.add_argument("--compare-limits", metavar="FILE", help="the second folder's limits file, if not the first's")
    parser.add_argument("--signal", action="append", default=[], help="pin or port whose activity is listed")
    parser.add_argument("--format", choices=("rst", "plain"), default="rst")
    parser.add_argument("--output", help="file that receives the tables as well")
    arguments = parser.parse_args()

    try:
        limits = read_limits(arguments.limits) if arguments.limits else None
        runs = [Run(arguments.folder, arguments.label, limits, arguments.signal)]
        if arguments.compare:
            compare_limits = read_limits(arguments.compare_limits) if arguments.compare_limits else limits
            runs.append(Run(arguments.compare, arguments.compare_label, compare_limits, arguments.signal))
        if len(runs) > 1 and runs[0].label == runs[1].label:
            raise BreakdownError("both folders have the label " + runs[0].label + ", give --label and --compare-label")
        pins_by_run = [run.macro_pins() for run in runs]
        tables = [summary_table(runs)] + class_tables(runs) + [unit_table(runs)] + macro_tables(runs, pins_by_run)
        tables += clock_tables(runs) + register_table(runs) + [enable_table(runs, pins_by_run)]
        if arguments.signal:
            tables.append(signal_table(runs))
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1

    render = render_rst if arguments.format == "rst" else render_plain
    text = "\n".join(render(table, runs) for table in tables)
    print(text, end="")
    if arguments.output:
        directory = os.path.dirname(arguments.output)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(arguments.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
