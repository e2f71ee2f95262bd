#!/bin/sh
# Bad inputs for the coverage of listed DRC windows, from one passing run: a
# list of every window of the die, of which the run read only its sample, and
# the same list for another layout. Both must stop the script with their own
# message. The windows that the run did read must then pass as a list.
# usage: tests/cases/drc_coverage_faults.sh WORK RUN_FOLDER LAYER_MAP
set -u
work=$1
run=$2
layers=$3
rm -rf "$work"
mkdir -p "$work"

"$PYTHON_EXE" - "$run/report.json" "$work" <<'EOF' || exit 1
import json, math, re, sys
report = json.load(open(sys.argv[1]))
work = sys.argv[2]
defs = [(name, sha) for name, sha in report["inputs"].items() if name.endswith(".def")]
if len(defs) != 1:
    sys.exit(f"the run read {len(defs)} DEFs")
name, sha = defs[0]
text = open(name).read(200000)
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) / scale for value in
                  re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
columns, rows = math.ceil((x1 - x0) / 10), math.ceil((y1 - y0) / 10)
pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
for case, layout in (("every", sha), ("other", "0" * 64)):
    with open(f"{work}/{case}.txt", "w") as handle:
        handle.write(f"layout {layout} {name}\n")
        handle.write(f"die {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {columns} {rows}\n")
        for column in range(columns):
            for row in range(rows):
                handle.write(f"window {column} {row} {x0 + column * pitch_x:.3f} {y0 + row * pitch_y:.3f} "
                             f"{x0 + (column + 1) * pitch_x:.3f} {y0 + (row + 1) * pitch_y:.3f} every window\n")
EOF

status=0
if "$PYTHON_EXE" scripts/drc_windows.py --changed "$work/every.txt" --layers "$layers" "$run" > "$work/every.log" 2>&1; then
  echo "a list with unread windows was accepted"; status=1
fi
grep -q "listed windows read by no passing run" "$work/every.log" || status=1
grep -q "^window [0-9]* [0-9]* UNREAD: every window" "$work/every.log" || status=1
if "$PYTHON_EXE" scripts/drc_windows.py --changed "$work/other.txt" --layers "$layers" "$run" > "$work/other.log" 2>&1; then
  echo "a run of another layout was accepted"; status=1
fi
grep -q "not the layout of the list" "$work/other.log" || status=1

# the windows that the run read, as a list of their own
{ sed -n '1,2p' "$work/every.txt"
  sed -n 's/^window \([0-9]*\) \([0-9]*\) read by .*/\1 \2/p' "$work/every.log" | while read -r column row; do
    grep "^window $column $row " "$work/every.txt"
  done; } > "$work/read.txt"
if ! "$PYTHON_EXE" scripts/drc_windows.py --changed "$work/read.txt" --layers "$layers" "$run" > "$work/read.log" 2>&1; then
  echo "the windows that the run read were refused"; status=1
fi
grep -v "^window" "$work/every.log" "$work/other.log" "$work/read.log"
exit $status
