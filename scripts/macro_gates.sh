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
expected=${MACRO_GATES_COUNT:-9}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
scan_top=macro_gate_scan_tb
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
for file in tests/macro_gate_check.sv tests/cases/macro_gate_scan_check.sv tests/cases/$scan_top.sv; do
  [ -r "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work/runs" "$work/scan"

# bench, runs and the first clock's period as the sign-off takes them
python3 - "$design" "$work" << 'EOF' || fail "$design gives no bench, runs, clock period, top or macros"
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
assert bench["plusargs"] and bench["files"] and bench["top"]
assert design["top"] and design["macros"]
period = design["clocks"][0]["period_ns"]
assert period
open(f"{work}/rtl_files", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench_files", "w").write("\n".join(bench["files"]) + "\n")
open(f"{work}/bench_top", "w").write(bench["top"] + "\n")
open(f"{work}/top", "w").write(design["top"] + "\n")
open(f"{work}/macros", "w").write("\n".join(design["macros"]) + "\n")
open(f"{work}/period", "w").write(f"{period}\n")
open(f"{work}/runs.txt", "w").write("".join(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"]))
EOF
bench_top=$(cat "$work/bench_top")
top=$(cat "$work/top")
mapfile -t macros < "$work/macros"

cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"

# the design's sources: the given tree on the RTL, the design's own tree for
# the list of gates on a netlist
sources=()
while read -r file; do
  if [ "$part" = rtl ]; then
    [[ "$file" == */rtl/* ]] || fail "$design lists $file outside an rtl folder"
    file=$input/rtl/${file##*/rtl/}
  fi
  [ -r "$file" ] || fail "no source $file (make the grade's tree first)"
  sources+=("$file")
done < "$work/rtl_files"

# Every gated macro clock pin, from the sources: each macro clock gate wrapper
# instance and the macro clock pin that its output drives, with a checker bound
# to each by module on the RTL and by flat name on a netlist.
python3 - "$part" "$top" "$(IFS=,; echo "${macros[*]}")" "$work" "$scan_top" "${sources[@]}" << 'EOF' \
  || fail "no list of gated macro clock pins could be made from the sources"
import re
import sys

form, top, macros, work, scan_top = sys.argv[1:6]
sources = sys.argv[6:]
macros = macros.split(",")
gate_module = "ddc_macro_clock_gate"

# the kit's macro clock pins, each with its enable, read and read data pins
def clock_pins(master):
    if master.startswith("fakeram7_"):
        return {"clk": ("ce_in", "we_in", "rd_out")}
    if master.startswith("fakeregfile_"):
        return {"wclk": ("wen_in", "1'b0", None), "rclk": ("ren_in", "1'b1", "rdata_out")}
    sys.exit(f"macro gates: the clock pins of macro {master} are not known")

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("macro gates: unbalanced parentheses in the sources")

def connections(text):
    ports = {}
    position = 0
    while True:
        found = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not found:
            return ports
        end = balanced(text, found.end() - 1)
        ports[found.group(1)] = " ".join(text[found.end():end - 1].split())
        position = end

def instances(body, kinds):
    found = []
    for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
        if match.group(1) not in kinds:
            continue
        position = balanced(body, match.end() - 1) if match.group(2) else match.end()
        name = re.match(r"\s*(\w+)\s*\(", body[position:])
        if not name:
            continue
        start = position + name.end() - 1
        end = balanced(body, start)
        found.append((match.group(1), name.group(1), connections(body[start + 1:end - 1])))
    return found

modules = {}
for path in sources:
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        modules[module.group(1)] = module.group(2)
for name in (top, gate_module):
    if name not in modules:
        sys.exit(f"macro gates: no module {name} in the sources")
cells = re.findall(r"\b(ICG\w+)\s+(\w+)\s*\(", modules[gate_module])
if len(cells) != 1:
    sys.exit(f"macro gates: {gate_module} holds {len(cells)} clock gate cells, not one")
cell = cells[0][1]

pins = []
wrappers = {}
def walk(module, path):
    found = instances(modules[module], set(modules) | set(macros))
    gates = {name: ports for kind, name, ports in found if kind == gate_module}
    used = set()
    for kind, name, ports in found:
        if kind not in macros:
            continue
        for pin, (enable, read, data) in clock_pins(kind).items():
            driver = [gate for gate in gates if gates[gate].get("gated_clk") == ports.get(pin)]
            if len(driver) != 1 or driver[0] in used:
                sys.exit(f"macro gates: clock pin {pin} of {'.'.join(path + [name])} in {module} has no gate of its own")
            gate = driver[0]
            used.add(gate)
            pins.append(dict(wrapper=module, path=path, gate=gate, macro=name, master=kind, pin=pin,
                             clk=gates[gate]["clk"], enable=enable, read=read, data=data, ports=ports))
    if set(gates) - used:
        sys.exit(f"macro gates: gates {sorted(set(gates) - used)} of {module} drive no macro clock pin")
    if gates:
        wrappers[module] = re.findall(r"\b(\w+)\s*:\s*assert\s+property\b", modules[module])
    for kind, name, ports in found:
        if kind in modules and kind != gate_module:
            walk(kind, path + [name])
walk(top, [])

def short(name):
    return re.sub(r"^clock_", "", re.sub(r"^u_", "", name))

def bind_text(module, checker, name, ports):
    width = max(len(port) for port in ports)
    lines = [f"  .{port:<{width}} ({value})" for port, value in ports.items()]
    return f"bind {module} {checker} {name} (\n" + ",\n".join(lines) + "\n);\n"

def operand(expression):
    return expression if re.fullmatch(r"[\w.]+", expression) else f"({expression})"

gate_checks = []
scan_checks = []
listed = []
names = set()
for entry in pins:
    icg = f"{entry['gate']}.{cell}"
    if form == "rtl":
        if any(entry["wrapper"] == other["wrapper"] and entry["gate"] == other["gate"] for other in listed):
            continue
        module = entry["wrapper"]
        name = f"u_{short(entry['gate'])}"
        gate_pin = lambda pin: f"{icg}.{pin}"
        macro_pin = lambda pin: operand(entry["ports"][pin])
        clk = entry["clk"]
        clock = f"{entry['macro']}.{entry['pin']}"
        check, scan_check = f"{name}_check", f"{name}_scan_check"
    else:
        flat = ".".join(entry["path"] + [icg])
        macro = ".".join(entry["path"] + [entry["macro"]])
        module = top
        name = "_".join([short(part) for part in entry["path"][-1:]] + [short(entry["gate"])])
        gate_pin = lambda pin: f"\\{flat} .{pin}"
        macro_pin = lambda pin: f"\\{macro} .{pin}"
        clk = gate_pin("CLK")
        clock = macro_pin(entry["pin"])
        check, scan_check = name, f"{name}_scan"
    listed.append(entry)
    if (module, check) in names:
        sys.exit(f"macro gates: two gates in {module} would get the checker name {check}")
    names.add((module, check))
    read = entry["read"] if entry["read"].startswith("1'b") else f"!{macro_pin(entry['read'])}"
    data = f"$isunknown({macro_pin(entry['data'])})" if entry["data"] else "1'b0"
    gate_checks.append(bind_text(module, "macro_gate_check", check, {
        "clk": clk, "enable": macro_pin(entry["enable"]), "read": read,
        "gate_enable": gate_pin("ENA"), "test_enable": gate_pin("SE"), "gated_clk": gate_pin("GCLK"),
        "macro_clk": clock, "read_data_unknown": data}))
    scan_checks.append(bind_text(module, "macro_gate_scan_check", scan_check, {
        "clk": clk, "enable": macro_pin(entry["enable"]), "scan_en": f"{scan_top}.scan_en",
        "gate_enable": gate_pin("ENA"), "test_enable": gate_pin("SE"), "gated_clk": gate_pin("GCLK"),
        "macro_clk": clock}))

open(f"{work}/gate_checks.sv", "w").write("`timescale 1ns/1ps\n\n" + "\n".join(gate_checks))
open(f"{work}/scan_checks.sv", "w").write("`timescale 1ns/1ps\n\n" + "\n".join(scan_checks))
open(f"{work}/assertions", "w").write("".join(f"{label}\n" for label in sorted({label for labels in wrappers.values() for label in labels})))
open(f"{work}/pins", "w").write(f"{len(pins)}\n")
with open(f"{work}/gate_list", "w") as listing:
    for entry in pins:
        print(".".join(entry["path"] + [entry["gate"], cell]), ".".join(entry["path"] + [entry["macro"]]),
              entry["master"], entry["pin"], file=listing)
for entry in pins:
    print(f"macro gates: {'.'.join(entry['path'] + [entry['gate']])} gates {entry['pin']} of "
          f"{'.'.join(entry['path'] + [entry['macro']])} ({entry['master']})")
EOF
pin_count=$(cat "$work/pins")
[ "$pin_count" -eq "$expected" ] || fail "the sources give $pin_count gated macro clock pins, not $expected"
echo "macro gates: $pin_count gated macro clock pins in the sources"

files=("$cells")
if [ "$part" = rtl ]; then
  models=("$input"/models/*.sv)
  [ -r "${models[0]}" ] || fail "no macro models in $input/models"
  files+=("${models[@]}" "${sources[@]}")
else
  files+=(models/*.sv "$input")
fi
design_files=("${files[@]}")
while read -r file; do
  [ -r "$file" ] || fail "no bench file $file (make GRADE=1g25lp lp-tree)"
  files+=("$file")
done < "$work/bench_files"
files+=(tests/macro_gate_check.sv "$work/gate_checks.sv")
printf '%s\n' "${files[@]}" > "$work/files.f"
printf '%s\n' "${design_files[@]}" tests/macro_gate_check.sv tests/cases/macro_gate_scan_check.sv \
  "$work/gate_checks.sv" "$work/scan_checks.sv" "tests/cases/$scan_top.sv" > "$work/scan.f"

# every gate and macro by its flat name, each gate an integrated clock gate of
# the kit, and every macro clock pin of the netlist in the list
if [ "$part" = netlist ]; then
  missing=0
  while read -r gate macro master pin; do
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
  done < "$work/gate_list"
  [ "$missing" -eq 0 ] || fail "the netlist $input does not hold the $expected macro gates and their macros by name"
  awk -v list="$(IFS=' '; echo "${macros[*]}")" '
    BEGIN { split(list, names, " "); for (i in names) master[names[i]] = 1 }
    $1 in master && $2 ~ /^\\/ { name = substr($2, 2); print name, $1 }
  ' "$input" | sort > "$work/netlist_macros.txt"
  [ -s "$work/netlist_macros.txt" ] || fail "no macro of ${macros[*]} found by name in $input"
  while read -r macro master; do
    case "$master" in
      fakeram7_*) clock_pins="clk" ;;
      fakeregfile_*) clock_pins="wclk rclk" ;;
      *) fail "the clock pins of macro $master are not known" ;;
    esac
    for pin in $clock_pins; do
      if ! awk -v macro="$macro" -v pin="$pin" '$2 == macro && $4 == pin {found = 1} END {exit !found}' "$work/gate_list"; then
        echo "macro gates: clock pin $pin of $macro in $input has no gate in the list"
        missing=1
      fi
    done
  done < "$work/netlist_macros.txt"
  [ "$missing" -eq 0 ] || fail "the netlist $input has macro clock pins outside the list of gates"
  echo "macro gates: $expected gates and their macros found by name in $input, $(wc -l < "$work/netlist_macros.txt") macros"
fi

# processors for the runs, one run at a time on each
mapfile -t processors < <(python3 -c 'import os; print("\n".join(map(str, sorted(os.sched_getaffinity(0)))))')
[ "${#processors[@]}" -ge 1 ] || fail "no processor to run on"
lanes=$(( threads < ${#processors[@]} ? threads : ${#processors[@]} ))
mapfile -t runs < "$work/runs.txt"
period=$(cat "$work/period")

# the bench's runs, and one run of its own in which scan_en rises while every
# macro is disabled
echo "macro gates: ${#runs[@]} runs of $bench_top and the scan_en run on the $part ($input), $lanes at a time"
for lane in $(seq 0 $((lanes - 1))); do
  (
    for index in $(seq 0 ${#runs[@]}); do
      [ $((index % lanes)) -eq "$lane" ] || continue
      status=0
      if [ "$index" -eq ${#runs[@]} ]; then
        timeout 1800 taskset -c "${processors[$lane]}" $SIMULATE -f "$work/scan.f" --top "$scan_top" "+period_ns=$period" \
          > "$work/scan/scan_en.log" 2>&1 || status=$?
        echo "$status" > "$work/scan/status"
        continue
      fi
      name=$(echo "${runs[$index]}" | sed -E 's/ ?\+period_ns=[0-9.]+$//; s/^\+//; s/ \+/,/g; s/=/_/g')
      echo "$name" > "$work/runs/$index.name"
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
scan_summary='^macro gate scan .*: [0-9]+ edges with scan_en high'
# the labels of the wrappers' assertions, from the sources
[ -s "$work/assertions" ] || fail "no macro wrapper in the sources holds an assertion"
wrapper_assertions=$(paste -sd '|' "$work/assertions")
missed_edges='macro gate .*: enabled at the edge at'
passed_edges='macro gate .*: disabled at the edge at'
blocked_edges='macro gate .*: scan_en high at the edge at'
reopened_edges='macro gate .*: closed again after scan_en'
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
  if [ "$summaries" -ne "$expected" ]; then
    reasons+=("$summaries gate checks reported, not $expected")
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
[ "$gate_count" -eq "$expected" ] || fail "$gate_count gate checks reported, not $expected"
if grep -qE ': [0-9]+ edges, 0 enabled' "$work/gates.txt"; then
  fail "a gate was never enabled in any run, so its check proves nothing"
fi
if grep -qE ', 0 closed, ' "$work/gates.txt"; then
  fail "a gate was never closed in any run, so its check proves nothing"
fi

# The scan_en run passes with status 0, its own PASS line, no failed assertion
# or gate check, and every gate passing every edge while scan_en is high, with
# the macro disabled at some of them, and closed again afterwards.
log=$work/scan/scan_en.log
[ -r "$work/scan/status" ] || fail "the scan_en run left no status"
status=$(cat "$work/scan/status")
reasons=()
if grep -qE "$wrapper_assertions" "$log"; then
  reasons+=("wrapper assertion failed: $(grep -m 1 -B 1 -E "$wrapper_assertions" "$log" | tr -s ' \n' ' ')")
fi
for pattern in "$blocked_edges" "$reopened_edges" "$missed_edges" "$passed_edges" '^ERROR: scan_en run'; do
  if grep -qE "$pattern" "$log"; then
    reasons+=("gate check failed: $(grep -m 1 -E "$pattern" "$log")")
  fi
done
if [ "$status" -ne 0 ]; then
  reasons+=("the simulation ended with status $status")
fi
if ! grep -q '^SCAN_EN RUN PASS$' "$log"; then
  reasons+=("no SCAN_EN RUN PASS (last line: $(grep -v '^\s*$' "$log" | tail -n 1))")
fi
{ grep -E "$scan_summary" "$log" || true; } | awk '
  {
    name = $4
    sub(/:$/, "", name)
    line = $0
    sub(/^[^:]*: /, "", line)
    gsub(/[^0-9]+/, " ", line)
    split(line, value, " ")
    printf "macro gates: scan_en run: %s: %d edges with scan_en high, %d with the macro disabled, %d with its enable unknown, %d blocked; %d closed edges after, %d passed\n",
      name, value[1], value[2], value[3], value[4], value[5], value[6]
  }' | sort > "$work/scan_gates.txt"
cat "$work/scan_gates.txt"
{ grep -E "$summary" "$log" || true; } | sed -E 's/^macro gate ([^ ]*): /macro gates: scan_en run: \1: /; s/, enable unknown.*//' | sort
scan_count=$(wc -l < "$work/scan_gates.txt")
check_count=$(grep -cE "$summary" "$log" || true)
if [ "$scan_count" -ne "$expected" ] || [ "$check_count" -ne "$expected" ]; then
  reasons+=("$scan_count scan checks and $check_count gate checks reported, not $expected")
fi
while read -r line; do
  reasons+=("a gate blocked, never closed, or never disabled: ${line#macro gates: scan_en run: }")
done < <(grep -E ': 0 edges with scan_en high|, 0 with the macro disabled|, [1-9][0-9]* blocked|, 0 closed edges after|, [1-9][0-9]* passed$' "$work/scan_gates.txt" || true)
scan_failed=0
if [ "${#reasons[@]}" -gt 0 ]; then
  echo "macro gates: run scan_en FAIL (log in $log)"
  for reason in "${reasons[@]}"; do
    echo "macro gates: run scan_en: $reason"
  done
  scan_failed=1
else
  echo "macro gates: run scan_en PASS"
fi

elapsed=$((SECONDS - started))
scan_result=""
[ "$scan_failed" -eq 0 ] || scan_result=", and the scan_en run failed"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed on the $part$scan_result ($elapsed s)"
[ "$scan_failed" -eq 0 ] || fail "the scan_en run failed on the $part ($elapsed s)"
echo "macro gates: PASS, ${#runs[@]} runs and the scan_en run on the $part in $elapsed s"
