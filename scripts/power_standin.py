#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib

from power_breakdown import BreakdownError, read_instances, read_text

# the sign-off's own figure and this total must agree within this
CALIBRATION_TOLERANCE_MW = 0.001


class StandinError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except FileNotFoundError:
        raise StandinError(f"{path}: missing")
    except tomllib.TOMLDecodeError as error:
        raise StandinError(f"{path}: {error}")


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def macro_figures(path, limits):
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise StandinError(f"{path}: no [power] macro_mw table of macro masters")
    for master, value in table.items():
        if not number(value) or value < 0:
            raise StandinError(f"{path}: [power] macro_mw.{master} is not a power in mW")
    return table


def power_goal(path, limits):
    bounds = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    if not bounds:
        raise StandinError(f"{path}: no goal on figure power_mw")
    if not all(number(bound) for bound in bounds):
        raise StandinError(f"{path}: a goal on power_mw has no numeric max")
    return min(bounds)


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in read_text(path).split("\n"):
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) == 2:
                master = fields[1]
                classes[master] = None
            elif master and fields[:1] == ["CLASS"] and classes[master] is None:
                classes[master] = fields[1].rstrip(";")
            elif master and fields == ["END", master]:
                master = None
    if not classes:
        raise StandinError("no MACRO in the LEF files given")
    return classes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise StandinError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise StandinError(f"{path}: cannot read component {statement.strip()[:60]!r}")
        components[unescape(fields[1])] = fields[2]
    if len(components) != int(match.group(1)):
        raise StandinError(f"{path}: COMPONENTS gives {match.group(1)} and the section holds {len(components)}")
    return components


def signoff_figure(run, name):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        return None
    try:
        figure = json.loads(read_text(report)).get("figures", {}).get(name)
    except json.JSONDecodeError as error:
        raise StandinError(f"{report}: {error}")
    return figure if number(figure) else None


class Layout:
    def __init__(self, run, def_path, lefs, limits_path):
        self.run = run
        self.limits_path = limits_path
        limits = read_toml(limits_path)
        self.macro_mw = macro_figures(limits_path, limits)
        self.limits = limits
        classes = lef_classes(lefs)
        components = read_components(def_path)
        unknown = sorted({master for master in components.values() if master not in classes})
        if unknown:
            raise StandinError(f"{def_path}: masters in no LEF given: {' '.join(unknown[:5])}")
        self.instances = read_instances(run)
        listed = {item[0]: item[1] for item in self.instances}
        tsv = os.path.join(run, "power", "instances.tsv")
        missing = sorted(set(components) - set(listed))
        if missing:
            raise StandinError(f"{tsv}: lacks {len(missing)} instances of the layout, {missing[0]} first")
        extra = sorted(set(listed) - set(components))
        if extra:
            raise StandinError(f"{tsv}: lists {len(extra)} instances that the layout lacks, {extra[0]} first")
        moved = sorted(name for name in components if components[name] != listed[name])
        if moved:
            name = moved[0]
            raise StandinError(f"{tsv}: {name} is {listed[name]}, the layout has {components[name]}")
        self.macros = [item for item in self.instances if classes[item[1]] == "BLOCK"]
        if not self.macros:
            raise StandinError(f"{def_path}: no macro (LEF class BLOCK)")
        unpriced = sorted({item[1] for item in self.macros if item[1] not in self.macro_mw})
        if unpriced:
            raise StandinError(f"{limits_path}: [power] macro_mw gives no figure for {' '.join(unpriced)}")

    def adder_mw(self, master):
        return self.macro_mw[master]


def total(arguments):
    layout = Layout(arguments.run, arguments.def_path, arguments.lef, arguments.limits)
    bound = power_goal(arguments.limits, layout.limits)
    cells_mw = sum(item[5] for item in layout.instances if item not in layout.macros)
    liberty_mw = sum(item[5] for item in layout.macros)
    rows = []
    for master in sorted(set(layout.macro_mw) | {item[1] for item in layout.macros}):
        count = sum(1 for item in layout.macros if item[1] == master)
        rows.append((master, count, sum(item[5] for item in layout.macros if item[1] == master),
                     count * layout.macro_mw[master], layout.macro_mw[master]))
    adder_mw = sum(row[3] for row in rows)
    total_mw = cells_mw + liberty_mw + adder_mw

    print(f"power on the workload at TT, {arguments.run}")
    print(f"{'macro':24} {'instances':>9} {'Liberty (mW)':>13} {'macro_mw (mW)':>14}")
    for master, count, liberty, adder, each in rows:
        note = "" if count else f"  no instance, the limits' {each:.3f} mW adds nothing"
        print(f"{master:24} {count:9d} {liberty:13.3f} {adder:14.3f}{note}")
    print(f"standard cells: {cells_mw:.3f} mW over {len(layout.instances) - len(layout.macros)} instances")
    print(f"macros: {liberty_mw:.3f} mW from Liberty and {adder_mw:.3f} mW from macro_mw")
    print(f"total: {total_mw:.3f} mW, goal at most {bound:.3f} mW")

    figure = signoff_figure(arguments.run, "power_mw")
    if figure is not None:
        difference = total_mw - figure
        print(f"sign-off figure power_mw: {figure:.3f} mW, difference {difference:+.6f} mW "
              f"(tolerance {CALIBRATION_TOLERANCE_MW} mW)")
        if abs(difference) > CALIBRATION_TOLERANCE_MW:
            raise StandinError(f"the total differs from the sign-off's power_mw by {difference:+.4f} mW")
    else:
        print("sign-off figure power_mw: none in this folder")

    if total_mw > bound:
        print(f"FAIL power: {total_mw:.3f} mW is above {bound:.3f} mW")
        return 1
    print(f"PASS power: {total_mw:.3f} mW, at most {bound:.3f} mW")
    return 0


def instances(arguments):
    layout = Layout(arguments.run, arguments.def_path, arguments.lef, arguments.limits)
    macros = {item[0] for item in layout.macros}
    total_w = 0.0
    with open(arguments.output, "w", encoding="utf-8") as handle:
        for name, master, internal, switching, leakage, power in layout.instances:
            watts = (power + (layout.adder_mw(master) if name in macros else 0.0)) * 1e-3
            total_w += watts
            handle.write(f"{name}\t{watts:.9e}\n")
    print(f"{arguments.output}: {len(layout.instances)} instances, {total_w * 1e3:.3f} mW with "
          f"{len(macros)} macros at their macro_mw")
    return 0


def liberty_voltage(paths):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
                for line in handle:
                    match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
                    if match:
                        found[path] = float(match.group(1))
                        break
        except FileNotFoundError:
            raise StandinError(f"{path}: missing")
        if path not in found:
            raise StandinError(f"{path}: no nom_voltage")
    if len(set(found.values())) != 1:
        raise StandinError("the Liberty files disagree on nom_voltage: " + " ".join(f"{os.path.basename(path)}={value}" for path, value in found.items()))
    return found[paths[0]]


def sources(arguments):
    supply = liberty_voltage(arguments.liberty)
    config = read_toml(arguments.config)
    table = config.get("power", {}).get("sources", {})
    os.makedirs(arguments.output, exist_ok=True)
    for net, volts in ((arguments.power_net, supply), (arguments.ground_net, 0.0)):
        points = table.get(net)
        if not isinstance(points, list) or not points:
            raise StandinError(f"{arguments.config}: no [power] sources.{net}")
        path = os.path.join(arguments.output, f"{net}.vsrc")
        with open(path, "w", encoding="utf-8") as handle:
            for point in points:
                if (not isinstance(point, list) or len(point) != 3 or point[0] != arguments.layer
                        or not number(point[1]) or not number(point[2])):
                    raise StandinError(f"{arguments.config}: sources.{net} holds {point!r}, not [\"{arguments.layer}\", x, y]")
                handle.write(f"{point[1]:.4f},{point[2]:.4f},{arguments.size},{volts}\n")
        print(f"{path}: {len(points)} points on {arguments.layer} at {volts} V")
    with open(os.path.join(arguments.output, "supply"), "w", encoding="utf-8") as handle:
        handle.write(f"{supply}\n")
    print(f"supply: {supply} V, the TT Liberty's nom_voltage")
    return 0


def worst_voltage(path, highest):
    worst = None
    count = 0
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or [field.strip() for field in header][-1] != "Voltage" or len(header) != 6:
                raise StandinError(f"{path}:1: not a voltage file of instance terminals")
            for line, row in enumerate(rows, start=2):
                if len(row) != 6:
                    raise StandinError(f"{path}:{line}: expected 6 fields, found {len(row)}")
                try:
                    volts, x, y = float(row[5]), float(row[3]), float(row[4])
                except ValueError:
                    raise StandinError(f"{path}:{line}: a location or voltage is not a number")
                count += 1
                if worst is None or (volts > worst[0] if highest else volts < worst[0]):
                    worst = (volts, row[0], x, y)
    except FileNotFoundError:
        raise StandinError(f"{path}: missing")
    if worst is None:
        raise StandinError(f"{path}: no terminal")
    return worst, count


def drop(arguments):
    limits = read_toml(arguments.limits)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not number(limit):
        raise StandinError(f"{arguments.limits}: no [limits] ir_drop_pct")
    supply_path = os.path.join(arguments.folder, "supply")
    try:
        supply = float(read_text(supply_path).strip())
    except ValueError:
        raise StandinError(f"{supply_path}: not a voltage")
    failed = False
    worst = 0.0
    print(f"static drop at TT, supply {supply} V, limit {limit}% ({limit * supply * 10:.1f} mV)")
    for net, ground in ((arguments.power_net, False), (arguments.ground_net, True)):
        (volts, instance, x, y), count = worst_voltage(os.path.join(arguments.folder, f"{net}.voltage.csv"), ground)
        drop_v = volts if ground else supply - volts
        percent = 100 * drop_v / supply
        worst = max(worst, percent)
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= percent > limit
        print(f"{verdict} {net}: {percent:.3f}% ({drop_v * 1e3:.3f} mV) at {instance} ({x:.3f}, {y:.3f}), "
              f"{count} terminals")
    figure = signoff_figure(arguments.run, "ir_drop_pct") if arguments.run else None
    if figure is not None:
        print(f"sign-off figure ir_drop_pct: {figure:.4f}%, this estimate {worst:.4f}%, difference {worst - figure:+.4f}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Power and static drop of a layout from a sign-off instance report.")
    commands = parser.add_subparsers(dest="command", required=True)

    def layout_arguments(command):
        command.add_argument("--run", required=True, help="sign-off folder with power/instances.tsv")
        command.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
        command.add_argument("--lef", action="append", required=True, help="LEF of the layout's masters")
        command.add_argument("--limits", required=True, help="limits file with [power] macro_mw")

    command = commands.add_parser("total", help="judge the total against the power_mw goal")
    layout_arguments(command)
    command.set_defaults(run_command=total)

    command = commands.add_parser("instances", help="write each instance's power in W for the drop analysis")
    layout_arguments(command)
    command.add_argument("--output", required=True)
    command.set_defaults(run_command=instances)

    command = commands.add_parser("sources", help="write each rail's feed points and the supply")
    command.add_argument("--config", required=True)
    command.add_argument("--liberty", action="append", required=True, help="TT Liberty that gives nom_voltage")
    command.add_argument("--layer", default="M9")
    command.add_argument("--size", type=float, default=2.0, help="side of each feed point's square (um)")
    command.add_argument("--power-net", default="VDD")
    command.add_argument("--ground-net", default="VSS")
    command.add_argument("--output", required=True, help="folder")
    command.set_defaults(run_command=sources)

    command = commands.add_parser("drop", help="judge the voltage files of the drop analysis")
    command.add_argument("--limits", required=True)
    command.add_argument("--run", help="sign-off folder whose ir_drop_pct is shown beside the estimate")
    command.add_argument("--power-net", default="VDD")
    command.add_argument("--ground-net", default="VSS")
    command.add_argument("folder")
    command.set_defaults(run_command=drop)

    arguments = parser.parse_args()
    try:
        return arguments.run_command(arguments)
    except (StandinError, BreakdownError) as error:
        print(f"power_standin: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
