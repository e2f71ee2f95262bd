#!/bin/bash
# Copies of the instance report, the limits and the configuration, each with
# one fault that the power and drop stand-ins must refuse. The changed line is
# checked in each copy, so that a case that missed its target fails here.
# usage: tests/cases/power_standin_faults.sh SIGNOFF_FOLDER LIMITS CONFIG CASES
set -euo pipefail
source=$1
limits=$2
config=$3
cases=$4
python=${PYTHON_EXE:-python3}
report=$source/power/instances.tsv
[ -f "$report" ] || { echo "$report: missing"; exit 1; }

copy() {
  rm -rf "$cases/$1"
  mkdir -p "$cases/$1/power"
  cp "$report" "$cases/$1/power/"
}

mkdir -p "$cases"
rm -rf "$cases/no_instances"
mkdir -p "$cases/no_instances/power"

copy short_instances
head -n 1000 "$report" > "$cases/short_instances/power/instances.tsv"

# the register file's line with its tabs turned to spaces
copy mangled_instances
file=$cases/mangled_instances/power/instances.tsv
sed -i '/^u_out_fifo\.u_out_fifo_ram\.u_macro\t/ s/\t/ /g' "$file"
grep -q '^u_out_fifo\.u_out_fifo_ram\.u_macro fakeregfile_128x64 ' "$file" || { echo "no mangled line in $file"; exit 1; }

# the register file's internal power raised by the whole bound, and one table
# at a hundred times its power
copy over_bound
copy scaled
"$python" - "$limits" "$cases/over_bound/power/instances.tsv" "$cases/scaled/power/instances.tsv" <<'PYTHON'
import sys, tomllib
limits, over_bound, scaled = sys.argv[1:]
bound_w = min(goal["max"] for goal in tomllib.load(open(limits, "rb"))["goal"] if goal["figure"] == "power_mw") * 1e-3

def change(path, name, edit):
    lines = open(path).read().split("\n")
    found = [index for index, line in enumerate(lines) if line.split("\t")[0] == name]
    if len(found) != 1:
        sys.exit(f"{path}: no single line for {name}")
    fields = lines[found[0]].split("\t")
    lines[found[0]] = "\t".join(fields[:2] + [repr(value) for value in edit([float(field) for field in fields[2:]])])
    open(path, "w").write("\n".join(lines))

change(over_bound, "u_out_fifo.u_out_fifo_ram.u_macro",
       lambda values: [values[0] + bound_w, values[1], values[2], values[3] + bound_w])
change(scaled, "u_band_filter.u_taps_1.u_macro", lambda values: [100 * value for value in values])
PYTHON

# limits without the register file's macro_mw and without the power goal
file=$cases/no_macro_figure.limits.toml
sed -E '/^macro_mw = / s/,? *fakeregfile_128x64 = [0-9.]+//' "$limits" > "$file"
grep -q '^macro_mw = ' "$file" && ! grep -q 'fakeregfile_128x64 =' "$file" || { echo "no macro figure removed in $file"; exit 1; }
file=$cases/no_goal.limits.toml
sed 's/^figure = "power_mw"/figure = "power_mw_withdrawn"/' "$limits" > "$file"
grep -q '^figure = "power_mw_withdrawn"' "$file" || { echo "no goal withdrawn in $file"; exit 1; }

# configuration without the VSS feed points
file=$cases/no_sources.toml
sed '/^sources\.VSS = /d' "$config" > "$file"
grep -q '^sources\.VDD = ' "$file" && ! grep -q '^sources\.VSS' "$file" || { echo "VSS sources left in $file"; exit 1; }

echo "cases in $cases: no_instances short_instances mangled_instances over_bound scaled no_macro_figure no_goal no_sources"
