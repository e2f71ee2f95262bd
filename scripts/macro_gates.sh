#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL macro gates: $*"
  exit 1
}
trap 'echo "FAIL macro gates: the script stopped at line $LINENO"' ERR

# rtl SOURCES: the patched tree, or a copy laid out alike
# netlist NETLIST: a flat netlist of the design
part=${1:-}
input=${2:-}
design=${MACRO_GATES_DESIGN:-eco/release-1.4/design.json}
work=${MACRO_GATES_WORK:-build/grade_1g25lp/checks/macro_gates/$part}
threads=${MACRO_GATES_THREADS:-4}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
started=$SECONDS

case "$part" in
  rtl) [ -d "$input/rtl" ] || fail "no patched sources in '$input' (make GRADE=1g25lp lp-tree)" ;;
  netlist) [ -r "$input" ] || fail "no netlist '$input'" ;;
  *) fail "the first argument must be rtl or netlist, not '$part'" ;;
esac

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
command -v taskset > /dev/null || fail "no taskset to hold the runs to $threads processors"
[ -r "$design" ] || fail "no design description $design"
for file in tests/macro_gate_check.sv tests/macro_gates_rtl.sv tests/macro_gates_netlist.sv; do
  [ -r "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work/runs"

# bench, runs and the first clock's period as the sign-off takes them
python3 - "$design" "$work" << 'EOF' || fail "$design gives no bench, runs or clock period"
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
assert bench["plusargs"] and bench["files"] and bench["top"]
period = design["clocks"][0]["period_ns"]
assert period
open(f"{work}/rtl_files", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench_files", "w").write("\n".join(bench["files"]) + "\n")
open(f"{work}/bench_top", "w").write(bench["top"] + "\n")
open(f"{work}/runs.txt", "w").write("".join(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"]))
EOF
bench_top=$(cat "$work/bench_top")

cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

files=("$cells")
if [ "$part" = rtl ]; then
  models=("$input"/models/*.sv)
  [ -r "${models[0]}" ] || fail "no macro models in $input/models"
  files+=("${models[@]}")
  while read -r file; do
    [[ "$file" == */rtl/* ]] || fail "$design lists $file outside an rtl folder"
    source=$input/rtl/${file##*/rtl/}
    [ -r "$source" ] || fail "no source $source"
    files+=("$source")
  done < "$work/rtl_files"
else
  files+=(models/*.sv "$input")
fi
while read -r file; do
  [ -r "$file" ] || fail "no bench file $file (make GRADE=1g25lp lp-tree)"
  files+=("$file")
done < "$work/bench_files"
files+=(tests/macro_gate_check.sv "tests/macro_gates_$part.sv")
printf '%s\n' "${files[@]}" > "$work/files.f"

# every gate and macro by its flat name, each gate an integrated clock gate of the kit
if [ "$part" = netlist ]; then
  # the nine gates, each with its macro
  gates=(
    "u_lo_table.u_lo_table_0.u_clock_gate.u_icg u_lo_table.u_lo_table_0.u_macro"
    "u_lo_table.u_lo_table_1.u_clock_gate.u_icg u_lo_table.u_lo_table_1.u_macro"
    "u_band_filter.u_history_0.u_clock_gate.u_icg u_band_filter.u_history_0.u_macro"
    "u_band_filter.u_history_1.u_clock_gate.u_icg u_band_filter.u_history_1.u_macro"
    "u_band_filter.u_taps_0.u_clock_gate.u_icg u_band_filter.u_taps_0.u_macro"
    "u_band_filter.u_taps_1.u_clock_gate.u_icg u_band_filter.u_taps_1.u_macro"
    "u_band_filter.u_nco_table.u_clock_gate.u_icg u_band_filter.u_nco_table.u_macro"
    "u_out_fifo.u_out_fifo_ram.u_write_gate.u_icg u_out_fifo.u_out_fifo_ram.u_macro"
    "u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg u_out_fifo.u_out_fifo_ram.u_macro"
  )

  missing=0
  for pair in "${gates[@]}"; do
    read -r gate macro <<< "$pair"
    for name in "$gate" "$macro"; do
      count=$(grep -cF "\\$name " "$input" || true)
      if [ "$count" -ne 1 ]; then
        echo "macro gates: $input names $name $count times, not once"
        missing=1
      fi
    done
    cell=$(name="\\$gate" awk '$2 == ENVIRON["name"] {print $1; exit}' "$input")
    if [[ ! "$cell" =~ ^ICGx[0-9A-Z]+_ASAP7_75t_[A-Z]+$ ]]; then
      echo "macro gates: $gate is of cell '$cell', not a clock gate of the kit"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ] || fail "the netlist $input does not hold the nine macro gates and their macros by name"
  echo "macro gates: nine gates and their macros found by name in $input"
fi

# processors for the runs, one run at a time on each
mapfile -t processors < <(python3 -c 'import os; print("\n".join(map(str, sorted(os.sched_getaffinity(0)))))')
[ "${#processors[@]}" -ge 1 ] || fail "no processor to run on"
lanes=$(( threads < ${#processors[@]} ? threads : ${#processors[@]} ))
mapfile -t runs < "$work/runs.txt"

echo "macro gates: ${#runs[@]} runs of $bench_top on the $part ($input), $lanes at a time"
for lane in $(seq 0 $((lanes - 1))); do
  (
    for index in "${!runs[@]}"; do
      [ $((index % lanes)) -eq "$lane" ] || continue
      name=$(echo "${runs[$index]}" | sed -E 's/ ?\+period_ns=[0-9.]+$//; s/^\+//; s/ \+/,/g; s/=/_/g')
      echo "$name" > "$work/runs/$index.name"
      status=0
      # word splitting of the plusargs is intended
      # shellcheck disable=SC2086
      timeout 1800 taskset -c "${processors[$lane]}" $SIMULATE -f "$work/files.f" --top "$bench_top" ${runs[$index]} \
        > "$work/runs/$name.log" 2>&1 || status=$?
      echo "$status" > "$work/runs/$index.status"
    done
  ) &
done
wait

# A run passes with status 0, BENCH PASS as its last bench line, no failed
# assertion of a wrapper or gate check, and one summary from each gate check.
summary='^macro gate .*: [0-9]+ edges, [0-9]+ enabled, [0-9]+ missed, [0-9]+ closed, [0-9]+ passed while closed'
wrapper_assertions='enabled_(write_|read_)?edge_passes'
missed_edges='macro gate .*: enabled at the edge at'
passed_edges='macro gate .*: disabled at the edge at'
failed=0
for index in "${!runs[@]}"; do
  [ -r "$work/runs/$index.status" ] || fail "run ${runs[$index]} left no status"
  name=$(cat "$work/runs/$index.name")
  log=$work/runs/$name.log
  status=$(cat "$work/runs/$index.status")
  last=$(grep -vE "$summary" "$log" | grep -v '^\s*$' | tail -n 1 || true)
  summaries=$(grep -cE "$summary" "$log" || true)
  reasons=()
  if grep -qE "$wrapper_assertions" "$log"; then
    reasons+=("wrapper assertion failed: $(grep -m 1 -B 1 -E "$wrapper_assertions" "$log" | tr -s ' \n' ' ')")
  fi
  for pattern in "$missed_edges" "$passed_edges"; do
    if grep -qE "$pattern" "$log"; then
      reasons+=("gate check failed: $(grep -m 1 -E "$pattern" "$log")")
    fi
  done
  if [ "$status" -ne 0 ]; then
    reasons+=("the simulation ended with status $status")
  fi
  if grep -q '^BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    reasons+=("no BENCH PASS at the end (last line: $last)")
  fi
  if [ "$summaries" -ne 9 ]; then
    reasons+=("$summaries gate checks reported, not 9")
  fi
  if [ "${#reasons[@]}" -gt 0 ]; then
    echo "macro gates: run $name FAIL (log in $log)"
    for reason in "${reasons[@]}"; do
      echo "macro gates: run $name: $reason"
    done
    failed=$((failed + 1))
  else
    echo "macro gates: run $name PASS"
  fi
done

# each gate over all runs: edges, misses, closed edges, and what was unknown
{ grep -hE "$summary" "$work"/runs/*.log || true; } | awk '
  {
    name = $3
    sub(/:$/, "", name)
    line = $0
    sub(/^[^:]*: /, "", line)
    gsub(/[^0-9.]+/, " ", line)
    split(line, value, " ")
    runs[name]++
    edges[name] += value[1]
    enabled[name] += value[2]
    missed[name] += value[3]
    closed[name] += value[4]
    passed[name] += value[5]
    if (value[6] > unknown[name]) unknown[name] = value[6]
    if (value[7] > until[name]) until[name] = value[7]
    reads[name] += value[9]
  }
  END {
    for (name in runs)
      printf "macro gates: %s: %d edges, %d enabled, %d missed, %d closed, %d passed while closed in %d runs; enable unknown at up to %d edges (until %.3f ns), read data unknown after %d reads\n",
        name, edges[name], enabled[name], missed[name], closed[name], passed[name], runs[name], unknown[name], until[name], reads[name]
  }' | sort > "$work/gates.txt"
cat "$work/gates.txt"
gate_count=$(wc -l < "$work/gates.txt")
[ "$gate_count" -eq 9 ] || fail "$gate_count gate checks reported, not 9"
if grep -qE ': [0-9]+ edges, 0 enabled' "$work/gates.txt"; then
  fail "a gate was never enabled in any run, so its check proves nothing"
fi
if grep -qE ', 0 closed, ' "$work/gates.txt"; then
  fail "a gate was never closed in any run, so its check proves nothing"
fi

elapsed=$((SECONDS - started))
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed on the $part ($elapsed s)"
echo "macro gates: PASS, ${#runs[@]} runs on the $part in $elapsed s"
