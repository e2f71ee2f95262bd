#!/bin/bash
# Copies of the files that the power breakdown reads from one sign-off folder:
# one unchanged, and one for each fault that must stop the script. The changed
# line is checked in each copy, so that a case that missed its target fails
# here rather than passing the check.
# usage: tests/cases/power_breakdown_faults.sh SIGNOFF_FOLDER CASES
set -euo pipefail
source=$1
cases=$2
python=${PYTHON_EXE:-python3}

copy() {
  rm -rf "$cases/$1"
  mkdir -p "$cases/$1/power" "$cases/$1/activity"
  cp "$source/report.json" "$cases/$1/"
  cp "$source"/power/instances.tsv "$source"/power/clocks.log "$source"/power/macro*.lib "$cases/$1/power/"
  cp "$source/activity/activity.tcl" "$cases/$1/activity/"
}

copy good

# the register file's line with its tabs turned to spaces
copy mangled_instances
file=$cases/mangled_instances/power/instances.tsv
sed -i '/^u_out_fifo\.u_out_fifo_ram\.u_macro\t/ s/\t/ /g' "$file"
grep -q '^u_out_fifo\.u_out_fifo_ram\.u_macro fakeregfile_128x64 ' "$file" || { echo "no mangled line in $file"; exit 1; }

# a macro enable whose static probability is cut off
copy mangled_activity
file=$cases/mangled_activity/activity/activity.tcl
sed -i 's/^\(set "::so::activity(u_band_filter\.u_taps_0\.u_macro\.ce_in)" {[^ ]*\) [^}]*}$/\1 }/' "$file"
grep -q '^set "::so::activity(u_band_filter\.u_taps_0\.u_macro\.ce_in)" {[^ ]* }$' "$file" || { echo "no mangled line in $file"; exit 1; }

copy no_activity
rm "$cases/no_activity/activity/activity.tcl"

copy no_figure
"$python" - "$cases/no_figure/report.json" <<'EOF'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
del report["figures"]["switching_power_mw"]
json.dump(report, open(path, "w"), indent=1)
EOF

echo "cases in $cases: good mangled_instances mangled_activity no_activity no_figure"
