#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL third unit: $*"
  exit 1
}

# a flat synthesized netlist of the three-unit design
netlist=${1:-}
minimum=${2:-44000}

[ -n "$netlist" ] || fail "no netlist named"
[ -r "$netlist" ] && [ -s "$netlist" ] || fail "no readable netlist $netlist"
[[ "$minimum" =~ ^[0-9]+$ ]] || fail "the least cell count '$minimum' is no number"

# Instances are the lines that open a cell and its instance name. A netlist
# that is not one flat module of the top is refused, since its count would be
# that of a part.
modules=$(grep -cE '^module ' "$netlist" || true)
[ "$modules" -eq 1 ] || fail "$netlist holds $modules modules, not one"
grep -qE '^module alkes_ddc *\(' "$netlist" || fail "$netlist holds no module alkes_ddc"
grep -qE '^endmodule' "$netlist" || fail "$netlist ends without endmodule"

read -r cells unit0 unit1 unit2 shared < <(awk '
  /^[ \t]+[A-Za-z_][A-Za-z0-9_$]*[ \t]+[^ \t(]+[ \t]*\($/ {
    cells++
    name = $2
    sub(/^\\/, "", name)
    for (u = 0; u < 3; u++) {
      if (index(name, "u_band_filter.g_unit[" u "].") == 1) {
        unit[u]++
      }
    }
    if (index(name, "u_band_filter.g_shared_sum.") == 1) {
      shared++
    }
  }
  END {
    printf "%d %d %d %d %d\n", cells, unit[0], unit[1], unit[2], shared
  }' "$netlist")

echo "third unit: $netlist: $cells cells, more than $minimum required"
echo "third unit: named cells under u_band_filter.g_unit[0]: $unit0, g_unit[1]: $unit1, g_unit[2]: $unit2, g_shared_sum: $shared"

# the other cells carry no hierarchy in their names, so the units are told by
# their registers and clock gates
status=0
if [ "$cells" -le "$minimum" ]; then
  echo "FAIL third unit: $cells cells, not more than $minimum"
  status=1
fi
if [ "$unit2" -eq 0 ]; then
  echo "FAIL third unit: no cell under u_band_filter.g_unit[2]"
  status=1
fi
[ "$status" -eq 0 ] || exit 1
echo "THIRD UNIT PASS: $cells cells, $unit2 under u_band_filter.g_unit[2]"
