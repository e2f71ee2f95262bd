#!/bin/sh
# Two bad inputs for the DRC window count: a run folder with one window file
# removed, and one whose report has no drc verdict. Each must stop the script
# with its own message.
# usage: tests/cases/drc_windows_faults.sh WORK RUN_FOLDER
set -u
work=$1
run=$2
rm -rf "$work"
mkdir -p "$work/missing/drc" "$work/verdict/drc"
cp "$run/report.json" "$work/missing/"
cp "$run"/drc/window*.gds "$work/missing/drc/"
rm "$work/missing/drc/window0.gds"
"$PYTHON_EXE" -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['checks'].pop('drc')
json.dump(report, open(sys.argv[2], 'w'))
" "$run/report.json" "$work/verdict/report.json"
cp "$run"/drc/window*.gds "$work/verdict/drc/"

status=0
if "$PYTHON_EXE" scripts/drc_windows.py "$work/missing" > "$work/missing.log" 2>&1; then
  echo "a run with a window file missing was accepted"; status=1
fi
grep -q "window files, .* distinct, the report says" "$work/missing.log" || status=1
if "$PYTHON_EXE" scripts/drc_windows.py "$work/verdict" > "$work/verdict.log" 2>&1; then
  echo "a report without a drc verdict was accepted"; status=1
fi
grep -q "the report has no drc verdict" "$work/verdict.log" || status=1
cat "$work/missing.log" "$work/verdict.log"
exit $status
