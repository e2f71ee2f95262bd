#!/usr/bin/env python3
"""Count the distinct DRC windows that sign-off runs have read.

The sign-off command runs its DRC deck on a sample of the die's windows and
draws another sample with --seed. Given the output folders of several runs
on the same layout, this script reads each run's verdict of the drc check
from report.json and the window GDS files that the run clipped, and counts
the windows that at least one passing run read. A window is known by the
bounding boxes of its layers, which are the same wherever the same window
is clipped from the same layout.

It stops with an error on a folder without report.json, without a drc
verdict or without window files, on a window file that cannot be read or
is empty, and when a run's count of windows differs from its report's note.

With --changed LIST (written by changed_windows.py) and --layers (the
kit's KLayout technology file, for its layer map), it also places each
window file on the die's grid and says which listed windows a passing run
read. It then stops with an error on a run of another layout than the one
in the list, on a window file that fits no single window of the grid, and
when a listed window was read by no passing run.

Usage: scripts/drc_windows.py [--changed LIST --layers LYT] RUN_FOLDER [RUN_FOLDER ...]
"""
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"drc_windows: {text}", file=sys.stderr)
    sys.exit(1)


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own error types
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    boxes = {}
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        boxes[(info.layer, info.datatype)] = box
    if not boxes:
        fail(f"{path} holds no shapes")
    return boxes


def window_key(boxes):
    return tuple(sorted((layer, datatype, round(box.left, 3), round(box.bottom, 3),
                         round(box.right, 3), round(box.top, 3))
                        for (layer, datatype), box in boxes.items()))


# GDS layers of the die area and of the cut layers above V0, from the
# layer map of the kit's KLayout technology file
def read_layers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pairs = dict(re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", text))
    if "DIEAREA" not in pairs:
        fail(f"{path}: the layer map has no DIEAREA")
    def number(text):
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    cuts = [number(value) for name, value in pairs.items() if re.fullmatch(r"V[1-9]", name)]
    if not cuts:
        fail(f"{path}: the layer map has no cut layers")
    return number(pairs["DIEAREA"]), cuts


# The sign-off writes every shape within 0.6 um of its window whole, so the
# cut shapes of a window file reach at most that margin and one cut beyond it.
REACH_UM = 0.7


def window_place(path, boxes, layers, grid):
    die_layer, cut_layers = layers
    die = boxes.get(die_layer)
    if die is None:
        fail(f"{path} has no die area")
    columns, rows = grid["columns"], grid["rows"]
    if any(abs(a - b) > 0.001 for a, b in zip((die.left, die.bottom, die.right, die.top), grid["die"])):
        fail(f"{path}: die {die} differs from the list's")
    cuts = db.DBox()
    for layer in cut_layers:
        if layer in boxes:
            cuts += boxes[layer]
    if cuts.empty():
        fail(f"{path} holds no cut shapes to place it by")
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    center = cuts.center()
    column = min(columns - 1, int((center.x - die.left) // pitch_x))
    row = min(rows - 1, int((center.y - die.bottom) // pitch_y))
    window = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                     die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
    if not cuts.inside(window.enlarged(REACH_UM, REACH_UM)):
        fail(f"{path}: its cut shapes {cuts} fit no single window")
    return column, row


def read_list(path):
    grid = {"windows": {}}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "layout" and len(fields) == 3:
            grid["sha"], grid["def"] = fields[1], fields[2]
        elif fields[0] == "base" and len(fields) == 3:
            continue
        elif fields[0] == "die" and len(fields) == 7:
            grid["die"] = tuple(float(value) for value in fields[1:5])
            grid["columns"], grid["rows"] = int(fields[5]), int(fields[6])
        elif fields[0] == "window" and len(fields) >= 7:
            grid["windows"][(int(fields[1]), int(fields[2]))] = " ".join(fields[7:])
        else:
            fail(f"{path}:{number}: unread line: {line}")
    for key in ("sha", "die"):
        if key not in grid:
            fail(f"{path} has no {'layout' if key == 'sha' else 'die'} line")
    if not grid["windows"]:
        fail(f"{path} lists no window")
    return grid


def main():
    parser = argparse.ArgumentParser(description="DRC windows read by passing sign-off runs")
    parser.add_argument("--changed", help="list of windows from changed_windows.py")
    parser.add_argument("--layers", help="the kit's KLayout technology file")
    parser.add_argument("folders", nargs="*")
    arguments = parser.parse_args()
    folders = arguments.folders
    if not folders:
        fail("no run folder given")
    grid = layers = None
    if arguments.changed:
        if not arguments.layers:
            fail("--changed needs --layers")
        grid = read_list(arguments.changed)
        layers = read_layers(arguments.layers)
    seen = set()
    read_by = {}
    total = None
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{folder}: no report.json")
        with open(report_path) as handle:
            report = json.load(handle)
        check = report.get("checks", {}).get("drc")
        if not check or "status" not in check:
            fail(f"{folder}: the report has no drc verdict")
        notes = " ".join(check.get("notes", []))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not match:
            fail(f"{folder}: the drc check's notes give no window count")
        sampled, windows = int(match.group(1)), int(match.group(2))
        if total is not None and windows != total:
            fail(f"{folder}: {windows} windows on the die, {total} in the runs before")
        total = windows
        if grid:
            if windows != grid["columns"] * grid["rows"]:
                fail(f"{folder}: {windows} windows on the die, the list's grid has "
                     f"{grid['columns']} x {grid['rows']}")
            defs = {name: sha for name, sha in report.get("inputs", {}).items() if name.endswith(".def")}
            if grid["sha"] not in defs.values():
                fail(f"{folder}: the run read {' '.join(defs) or 'no DEF'}, "
                     f"not the layout of the list ({grid['def']})")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail(f"{folder}: no window files")
        keys, places = set(), set()
        for path in files:
            boxes = read_window(path)
            keys.add(window_key(boxes))
            if grid:
                places.add(window_place(path, boxes, layers, grid))
        if len(files) != sampled or len(keys) != sampled or grid and len(places) != sampled:
            fail(f"{folder}: {len(files)} window files, {len(keys)} distinct, "
                 f"the report says {sampled}")
        status = check["status"]
        print(f"{folder}: drc {status}, {sampled} windows")
        if status == "pass":
            seen |= keys
            for place in places:
                read_by.setdefault(place, []).append(os.path.basename(os.path.normpath(folder)))
    print(f"windows read by passing runs: {len(seen)} of {total}")
    if not grid:
        return

    unread = 0
    for place, reason in sorted(grid["windows"].items()):
        runs = read_by.get(place)
        if runs:
            print(f"window {place[0]} {place[1]} read by {' '.join(runs)}: {reason}")
        else:
            unread += 1
            print(f"window {place[0]} {place[1]} UNREAD: {reason}")
    listed = len(grid["windows"])
    print(f"listed windows read by passing runs: {listed - unread} of {listed}")
    if unread:
        fail(f"{unread} of {listed} listed windows read by no passing run")


if __name__ == "__main__":
    main()
