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

Usage: scripts/drc_windows.py RUN_FOLDER [RUN_FOLDER ...]
"""
import glob
import json
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"drc_windows: {text}", file=sys.stderr)
    sys.exit(1)


def window_key(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own error types
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        boxes.append((info.layer, info.datatype,
                      round(box.left, 3), round(box.bottom, 3),
                      round(box.right, 3), round(box.top, 3)))
    if not boxes:
        fail(f"{path} holds no shapes")
    return tuple(sorted(boxes))


def main(folders):
    if not folders:
        fail("no run folder given")
    seen = set()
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
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail(f"{folder}: no window files")
        keys = {window_key(path) for path in files}
        if len(files) != sampled or len(keys) != sampled:
            fail(f"{folder}: {len(files)} window files, {len(keys)} distinct, "
                 f"the report says {sampled}")
        status = check["status"]
        print(f"{folder}: drc {status}, {sampled} windows")
        if status == "pass":
            seen |= keys
    print(f"windows read by passing runs: {len(seen)} of {total}")


if __name__ == "__main__":
    main(sys.argv[1:])
