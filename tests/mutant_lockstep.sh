#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# With LOCKSTEP_CHANGED the changed copies are made from that whole tree, as
# its own description LOCKSTEP_CHANGED_DESIGN lists it, instead of from
# SOURCES, and every output must equal the unchanged design at every edge.
changed=${LOCKSTEP_CHANGED:-}
check="mutant lockstep"
[ -z "$changed" ] || check="release lockstep"

fail() {
  echo "FAIL $check: $*"
  exit 1
}
trap 'echo "FAIL $check: the script stopped at line $LINENO"' ERR

# Each patch applies to a copy of SOURCES, or of the changed tree, with -p1.
# Its first line names the mutant or fault, its second line is "signal: PATH"
# below the design's top, and an optional third line "free: PORT..." lists
# the ports at which the specification leaves the mutant's difference free.
# A changed tree needs no patch, and LOCKSTEP_SIGNAL lists the signals to
# watch in every copy of it.
if [ -z "$changed" ]; then
  [ $# -ge 2 ] || fail "usage: tests/mutant_lockstep.sh SOURCES PATCH..."
else
  [ $# -ge 1 ] || fail "usage: LOCKSTEP_CHANGED=TREE LOCKSTEP_CHANGED_DESIGN=DESIGN tests/mutant_lockstep.sh SOURCES [PATCH...]"
fi
sources=$1
shift
patches=("$@")
design=${LOCKSTEP_DESIGN:-eco/release-1.5/design.json}
work=${LOCKSTEP_WORK:-build/mutants_lockstep}
threads=${THREADS:-4}
run_seconds=${LOCKSTEP_TIMEOUT:-300}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
wrapper=tests/lockstep_alkes_ddc.sv
watch_modules=(tests/lockstep_signal.sv tests/lockstep_table.sv)
all_ports="scan_out band_enable s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid m_axis_tdata m_axis_tvalid"
signal_pattern='^[A-Za-z_][A-Za-z0-9_.]*(\[[0-9]+\][A-Za-z0-9_.]*)*$'
pin_pattern='^[A-Za-z_][A-Za-z0-9_]*$'
enable_pattern='^!?[A-Za-z_][A-Za-z0-9_]*(&&!?[A-Za-z_][A-Za-z0-9_]*)*$'
started=$SECONDS

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
command -v taskset > /dev/null || fail "no taskset to hold the runs to $threads processors"
[ -d "$sources/rtl" ] || fail "no rtl folder in '$sources'"
[ -r "$design" ] || fail "no design description $design"
[ -r "$wrapper" ] || fail "no $wrapper"
for module in "${watch_modules[@]}"; do
  [ -r "$module" ] || fail "no $module"
done
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "THREADS is '$threads', not a count"
[ "$threads" -le 4 ] || threads=4
if [ -n "$changed" ]; then
  changed_design=${LOCKSTEP_CHANGED_DESIGN:-}
  [ -d "$changed/rtl" ] || fail "no rtl folder in '$changed'"
  [ -n "$changed_design" ] || fail "LOCKSTEP_CHANGED_DESIGN names no design description of $changed"
  [ -r "$changed_design" ] || fail "no design description $changed_design"
  ! diff -rq "$sources/rtl" "$changed/rtl" > /dev/null || fail "$changed has the same rtl as $sources"
  read -ra watched <<< "${LOCKSTEP_SIGNAL:-}"
  [ "${#watched[@]}" -gt 0 ] || fail "LOCKSTEP_SIGNAL names no signal to watch in $changed"
  for signal in "${watched[@]}"; do
    [[ "$signal" =~ $signal_pattern ]] || fail "LOCKSTEP_SIGNAL '$signal' is no path below the top"
  done
fi

# Beside a changed tree, LOCKSTEP_TABLES may list tables below the top whose
# accesses are compared at every core edge. LOCKSTEP_ACCESS and
# LOCKSTEP_CHANGED_ACCESS give each side's macro below a table and its pins,
# in the order instance, write enable, write address, write data, read
# enable, read address. An enable is a pin, or pins joined by && with an
# optional ! before each.
read -ra tables <<< "${LOCKSTEP_TABLES:-}"
if [ "${#tables[@]}" -gt 0 ]; then
  [ -n "$changed" ] || fail "LOCKSTEP_TABLES is set, but table accesses are compared only beside a changed tree"
  for table in "${tables[@]}"; do
    [[ "$table" =~ $signal_pattern ]] || fail "LOCKSTEP_TABLES names '$table', which is no path below the top"
  done
  for side in LOCKSTEP_ACCESS LOCKSTEP_CHANGED_ACCESS; do
    read -ra fields <<< "${!side:-}"
    [ "${#fields[@]}" -eq 6 ] \
      && [[ "${fields[0]}" =~ $signal_pattern ]] \
      && [[ "${fields[1]}" =~ $enable_pattern ]] \
      && [[ "${fields[2]}" =~ $pin_pattern ]] \
      && [[ "${fields[3]}" =~ $pin_pattern ]] \
      && [[ "${fields[4]}" =~ $enable_pattern ]] \
      && [[ "${fields[5]}" =~ $pin_pattern ]] \
      || fail "$side is '${!side:-}', not an instance, write enable, write address, write data, read enable and read address"
  done
fi

# the pins of one side's table access as expressions below the wrapper
access_pins() {
  local copy=$1
  local table=$2
  local -a fields
  read -ra fields <<< "$3"
  for field in "${fields[@]:1}"; do
    echo "$field" | sed -E "s/(!?)([A-Za-z_][A-Za-z0-9_]*)/\1$copy.$table.${fields[0]}.\2/g; s/&&/ \&\& /g"
  done
}
rm -rf "$work"
mkdir -p "$work/runs"

# rtl, bench, runs and the first clock's period as the sign-off takes them
python3 - "$design" "$work" << 'EOF' || fail "$design gives no sources, bench, runs or clock period"
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
assert design["files"] and bench["plusargs"] and bench["files"] and bench["top"]
period = design["clocks"][0]["period_ns"]
assert period
open(f"{work}/rtl_files", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench_files", "w").write("\n".join(bench["files"]) + "\n")
open(f"{work}/bench_top", "w").write(bench["top"] + "\n")
open(f"{work}/runs.txt", "w").write("".join(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"]))
EOF
bench_top=$(cat "$work/bench_top")
mapfile -t runs < "$work/runs.txt"
run_names=()
for run in "${runs[@]}"; do
  run_names+=("$(echo "$run" | sed -E 's/ ?\+period_ns=[0-9.]+$//; s/^\+test=//; s/^\+//; s/ \+/,/g; s/=/_/g')")
done

# One bench drives both copies, so the changed tree must run the same bench
# at the same clocks.
if [ -n "$changed" ]; then
  python3 - "$design" "$changed_design" "$work" << 'EOF' || fail "$changed_design lists no sources, or its top, bench runs or clocks are not those of $design"
import json, sys
original = json.load(open(sys.argv[1]))
changed = json.load(open(sys.argv[2]))
work = sys.argv[3]
assert changed["files"] and changed["top"] == original["top"]
assert changed["clocks"] == original["clocks"]
for key in ("top", "plusargs"):
    assert changed["bench"][key] == original["bench"][key]
assert len(changed["bench"]["files"]) == len(original["bench"]["files"])
open(f"{work}/changed_rtl_files", "w").write("\n".join(changed["files"]) + "\n")
open(f"{work}/changed_bench_files", "w").write("\n".join(changed["bench"]["files"]) + "\n")
EOF
  while read -r original_file <&3 && read -r changed_file <&4; do
    [ -r "$original_file" ] || fail "no bench file $original_file"
    [ -r "$changed_file" ] || fail "no bench file $changed_file"
    cmp -s "$original_file" "$changed_file" || fail "the bench file $changed_file differs from $original_file"
  done 3< "$work/bench_files" 4< "$work/changed_bench_files"
fi

cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"
models=("$sources"/models/*.sv)
[ -r "${models[0]}" ] || fail "no macro models in $sources/models"

# both copies share the macro models, so a model may not differ between the trees
if [ -n "$changed" ]; then
  for model in "$changed"/models/*.sv; do
    [ -r "$model" ] || fail "no macro models in $changed/models"
    if [ -e "$sources/models/${model##*/}" ]; then
      cmp -s "$sources/models/${model##*/}" "$model" || fail "the macro model $model differs from the one in $sources"
    else
      models+=("$model")
    fi
  done
fi

# unchanged design, its top renamed
mkdir -p "$work/original"
original_files=()
while read -r file; do
  [[ "$file" == */rtl/* ]] || fail "$design lists $file outside an rtl folder"
  source=$sources/rtl/${file##*/rtl/}
  [ -r "$source" ] || fail "no source $source"
  cp "$source" "$work/original/"
  original_files+=("$work/original/${file##*/rtl/}")
done < "$work/rtl_files"
top=$work/original/alkes_ddc.sv
[ -r "$top" ] || fail "$design lists no alkes_ddc.sv"
sed -i -E 's/^module alkes_ddc\b/module alkes_ddc_original/' "$top"
[ "$(grep -cE '^module alkes_ddc_original\b' "$top")" -eq 1 ] || fail "no single module alkes_ddc in $top"

# the changed tree's own files, as its description lists them
changed_files=()
if [ -n "$changed" ]; then
  while read -r file; do
    [[ "$file" == */rtl/* ]] || fail "$changed_design lists $file outside an rtl folder"
    [ -r "$changed/rtl/${file##*/rtl/}" ] || fail "no source $changed/rtl/${file##*/rtl/}"
    changed_files+=("${file##*/rtl/}")
  done < "$work/changed_rtl_files"
  [[ " ${changed_files[*]} " == *" alkes_ddc.sv "* ]] || fail "$changed_design lists no alkes_ddc.sv"
else
  for file in "${original_files[@]}"; do
    changed_files+=("${file##*/}")
  done
fi

# A changed tree without a patch runs as one copy, named after the folder of
# its description.
cases=("${patches[@]}")
if [ "${#cases[@]}" -eq 0 ]; then
  cases=("")
fi

# mutated or changed copies, every module renamed
names=()
for patch in "${cases[@]}"; do
  if [ -z "$patch" ]; then
    name=$(basename "$(dirname "$changed_design")")
    title="$changed as $changed_design lists it"
    signal=""
  else
    [ -r "$patch" ] || fail "no patch $patch"
    name=$(basename "$patch" .patch)
    title=$(sed -n 1p "$patch")
    signal=$(sed -n 2p "$patch" | sed -n -E 's/^signal: ([A-Za-z_][A-Za-z0-9_.]*(\[[0-9]+\][A-Za-z0-9_.]*)*)$/\1/p')
    if [ -z "$changed" ]; then
      [[ "$title" =~ ^mutant\ [0-9]+ ]] || fail "$patch does not start with a line naming the mutant"
    else
      [[ "$title" =~ ^[A-Za-z] ]] || fail "$patch does not start with a line naming the fault"
    fi
    [ -n "$signal" ] || fail "$patch gives no 'signal: PATH' on its second line"
  fi
  signals=()
  [ -z "$changed" ] || signals=("${watched[@]}")
  [ -z "$signal" ] || [[ " ${signals[*]} " == *" $signal "* ]] || signals+=("$signal")
  [[ " ${names[*]} " != *" $name "* ]] || fail "two patches are named $name"
  free=""
  if [ -n "$patch" ] && sed -n 3p "$patch" | grep -q '^free:'; then
    [ -z "$changed" ] || fail "$patch names free ports, but a changed tree must equal at every port"
    free=$(sed -n 3p "$patch" | sed -E 's/^free: //; s/, because .*$//')
    for port in $free; do
      [[ " $all_ports " == *" $port "* ]] || fail "$patch names '$port' free, which is no output port"
    done
  fi

  base=${changed:-$sources}
  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$base/rtl" "$copy/"
  if [ -n "$patch" ]; then
    patch -d "$copy" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch" > "$copy/patch.log" 2>&1 \
      || fail "$patch does not apply to $base (see $copy/patch.log)"
    ! diff -rq "$base/rtl" "$copy/rtl" > /dev/null || fail "$patch changes nothing in $base/rtl"
  fi

  mapfile -t modules < <(sed -n -E 's/^module ([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$copy"/rtl/*.sv | sort -u)
  [ "${#modules[@]}" -gt 0 ] || fail "no module in $copy/rtl"
  pattern=$(IFS='|'; echo "${modules[*]}")
  perl -pi -e "s/\\b($pattern)\\b/\$1_mutant/g" "$copy"/rtl/*.sv
  ! grep -qwE "$pattern" "$copy"/rtl/*.sv || fail "a module name in $copy/rtl kept its old name"
  grep -qE '^module alkes_ddc_mutant\b' "$copy/rtl/alkes_ddc.sv" || fail "no module alkes_ddc_mutant in $copy/rtl"

  # the signals and tables that the wrapper compares, written for this copy
  {
    for index in "${!signals[@]}"; do
      path=${signals[$index]}
      cat << EOF
  initial
    if (\$bits(original.$path) > 4096)
      \$fatal(1, "LOCKSTEP signal $path is wider than 4096 bits");

  lockstep_signal #(
    .NAME ("$path")
  ) watched_signal_$index (
    .clk      (core_clk),
    .original (original.$path),
    .changed  (mutant.$path)
  );

EOF
    done
    for index in "${!tables[@]}"; do
      table=${tables[$index]}
      mapfile -t original_pins < <(access_pins original "$table" "$LOCKSTEP_ACCESS")
      mapfile -t changed_pins < <(access_pins mutant "$table" "$LOCKSTEP_CHANGED_ACCESS")
      cat << EOF
  initial
    if (\$bits(${original_pins[1]}) > 32 || \$bits(${original_pins[4]}) > 32 || \$bits(${original_pins[2]}) > 1024
        || \$bits(${changed_pins[1]}) > 32 || \$bits(${changed_pins[4]}) > 32 || \$bits(${changed_pins[2]}) > 1024)
      \$fatal(1, "LOCKSTEP table $table has an address wider than 32 bits or data wider than 1024 bits");

  lockstep_table #(
    .NAME ("$table")
  ) watched_table_$index (
    .clk                    (core_clk),
    .original_write         (${original_pins[0]}),
    .original_write_address (${original_pins[1]}),
    .original_write_data    (${original_pins[2]}),
    .original_read          (${original_pins[3]}),
    .original_read_address  (${original_pins[4]}),
    .changed_write          (${changed_pins[0]}),
    .changed_write_address  (${changed_pins[1]}),
    .changed_write_data     (${changed_pins[2]}),
    .changed_read           (${changed_pins[3]}),
    .changed_read_address   (${changed_pins[4]})
  );

EOF
    done
  } > "$copy/lockstep_watch.svh"

  {
    echo "+incdir+$copy"
    echo "$cells"
    printf '%s\n' "${models[@]}" "${original_files[@]}"
    for file in "${changed_files[@]}"; do
      echo "$copy/rtl/$file"
    done
    printf '%s\n' "${watch_modules[@]}"
    echo "$wrapper"
    while read -r file; do
      [ -r "$file" ] || fail "no bench file $file"
      echo "$file"
    done < "$work/bench_files"
  } > "$copy/files.f"

  echo "$title" > "$copy/title"
  printf '%s\n' "${signals[@]}" > "$copy/signals"
  echo "$free" > "$copy/free"
  names+=("$name")
done

# every copy in every run, one simulation on each processor
mapfile -t processors < <(python3 -c 'import os; print("\n".join(map(str, sorted(os.sched_getaffinity(0)))))')
[ "${#processors[@]}" -ge 1 ] || fail "no processor to run on"
lanes=$(( threads < ${#processors[@]} ? threads : ${#processors[@]} ))
jobs=()
for name in "${names[@]}"; do
  for index in "${!runs[@]}"; do
    jobs+=("$name $index")
  done
done

if [ -z "$changed" ]; then
  echo "mutant lockstep: ${#names[@]} mutants of $sources in ${#runs[@]} runs of $bench_top, $lanes at a time, $run_seconds s each at most"
else
  echo "release lockstep: $(IFS=,; echo "${names[*]}" | sed 's/,/, /g') from $changed beside $sources in ${#runs[@]} runs of $bench_top, $lanes at a time, $run_seconds s each at most"
fi
for lane in $(seq 0 $((lanes - 1))); do
  (
    for job in "${!jobs[@]}"; do
      [ $((job % lanes)) -eq "$lane" ] || continue
      read -r name index <<< "${jobs[$job]}"
      log=$work/runs/$name.${run_names[$index]}.log
      status=0
      begin=$SECONDS
      # word splitting of the plusargs is intended
      # shellcheck disable=SC2086
      timeout "$run_seconds" taskset -c "${processors[$lane]}" $SIMULATE -f "$work/$name/files.f" --top "$bench_top" ${runs[$index]} \
        > "$log" 2>&1 || status=$?
      echo "$((SECONDS - begin))" > "$work/runs/$name.${run_names[$index]}.seconds"
      echo "$status" > "$work/runs/$name.${run_names[$index]}.status"
    done
  ) &
done
wait

# A run counts when it ends with status 0 and BENCH PASS, which the original
# design gives because it drives the ports, and with one line of each count.
# Up to the first difference both copies see the stimulus that the mutant
# alone would see. After it the testbench answers the original only, so
# later differences are listed but not judged. A changed tree must show no
# difference at all, neither at the ports, nor in a watched signal, nor in a
# table access.
ports_line='^LOCKSTEP ports: [0-9]+ of [0-9]+ edges differ;( [a-z_]+=[0-9]+@[0-9.]+)*$'
first_line='^LOCKSTEP first difference: -?[0-9.]+ ns;( [a-z_]+)*$'
signal_line='^LOCKSTEP signal [^ ]+: [0-9]+ of [0-9]+ core cycles differ, first at -?[0-9.]+ ns$'
table_line='^LOCKSTEP table [^ ]+: [0-9]+ of [0-9]+ core cycles differ, first at -?[0-9.]+ ns in core cycle -?[0-9]+; [0-9]+ writes, [0-9]+ reads$'
table_first_line='^LOCKSTEP table [^ ]+ first difference: .*$'
last_line='^LOCKSTEP last edge: -?[0-9.]+ ns$'

# the lines of one signal or table, by its exact path
lines_of() {
  awk -v kind="$1" -v path="$2" '$1 == "LOCKSTEP" && $2 == kind && ($3 == path ":" || ($3 == path && $4 == "first"))' "$3"
}

broken=0
visible=0
signal_only=0
table_only=0
table_first=""
total_edges=0
total_cycles=0
total_writes=0
total_reads=0
for name in "${names[@]}"; do
  mapfile -t signals < "$work/$name/signals"
  free=$(cat "$work/$name/free")
  equal_runs=()
  free_runs=()
  visible_runs=()
  signal_runs=()
  signal_cycles=()
  for index in "${!signals[@]}"; do
    signal_runs[index]=0
    signal_cycles[index]=0
  done
  table_runs=()
  table_cycles=()
  table_writes=()
  table_reads=()
  for index in "${!tables[@]}"; do
    table_runs[index]=0
    table_cycles[index]=0
    table_writes[index]=0
    table_reads[index]=0
  done
  copy_table_first=""
  cycles=0
  edges_compared=0
  for index in "${!runs[@]}"; do
    run=${run_names[$index]}
    log=$work/runs/$name.$run.log
    [ -r "$work/runs/$name.$run.status" ] || fail "run $run of $name left no status"
    status=$(cat "$work/runs/$name.$run.status")
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
    ports=$(grep -E "$ports_line" "$log" || true)
    first=$(grep -E "$first_line" "$log" || true)
    reasons=()
    [ "$status" -eq 0 ] || reasons+=("the simulation ended with status $status")
    [ "$last" = "BENCH PASS" ] || reasons+=("no BENCH PASS (last bench line: '$last')")
    [ "$(echo "$ports" | grep -c .)" -eq 1 ] || reasons+=("no single line of port differences")
    [ "$(echo "$first" | grep -c .)" -eq 1 ] || reasons+=("no single line of the first difference")
    counts=()
    for signal in "${signals[@]}"; do
      line=$(lines_of signal "$signal" "$log" | grep -E "$signal_line" || true)
      [ "$(echo "$line" | grep -c .)" -eq 1 ] || reasons+=("no single line of differences of $signal")
      counts+=("$line")
    done
    accesses=()
    table_texts=()
    for table in "${tables[@]}"; do
      line=$(lines_of table "$table" "$log" | grep -E "$table_line" || true)
      text=$(lines_of table "$table" "$log" | grep -E "$table_first_line" || true)
      [ "$(echo "$line" | grep -c .)" -eq 1 ] || reasons+=("no single line of the accesses of $table")
      [ "$(echo "$text" | grep -c .)" -eq 1 ] || reasons+=("no single line of the first access difference of $table")
      accesses+=("$line")
      table_texts+=("$(echo "$text" | sed -E 's/^LOCKSTEP table [^ ]+ first difference: //')")
    done
    if [ -n "$changed" ]; then
      end=$(grep -E "$last_line" "$log" || true)
      [ "$(echo "$end" | grep -c .)" -eq 1 ] || reasons+=("no single line of the last edge")
    fi
    if [ "${#reasons[@]}" -gt 0 ]; then
      for reason in "${reasons[@]}"; do
        echo "$check: $name $run: $reason (log in $log)"
      done
      broken=$((broken + 1))
      continue
    fi

    read -r differing edges by_port <<< "$(echo "$ports" | sed -E 's/^LOCKSTEP ports: ([0-9]+) of ([0-9]+) edges differ;(.*)$/\1 \2 \3/')"
    read -r first_time first_ports <<< "$(echo "$first" | sed -E 's/^LOCKSTEP first difference: (-?[0-9.]+) ns;(.*)$/\1 \2/')"

    if [ "$differing" -eq 0 ]; then
      port_text="ports equal at $edges edges"
      if [ -n "$changed" ]; then
        end_time=$(echo "$end" | sed -E 's/^LOCKSTEP last edge: (-?[0-9.]+) ns$/\1/')
        port_text="$port_text to $end_time ns, in $(cat "$work/runs/$name.$run.seconds") s"
      fi
      equal_runs+=("$run")
    else
      [ -n "$first_ports" ] || fail "$log counts port differences but names no first one"
      not_free=()
      for port in $first_ports; do
        [[ " $free " == *" $port "* ]] || not_free+=("$port")
      done
      listed=$(echo "$by_port" | sed -E 's/([a-z_]+)=([0-9]+)@([0-9.]+)/\1 \2 from \3 ns/g; s/ns ([a-z])/ns, \1/g')
      if [ "${#not_free[@]}" -eq 0 ]; then
        port_text="ports first differ at $first_time ns on $first_ports (free), then at $differing of $edges edges ($listed)"
        free_runs+=("$run")
      else
        port_text="ports differ at $first_time ns on $first_ports, then at $differing of $edges edges ($listed)"
        visible_runs+=("$run")
      fi
    fi

    signal_texts=()
    for signal_index in "${!signals[@]}"; do
      signal=${signals[$signal_index]}
      read -r signal_differing run_cycles signal_first <<< "$(echo "${counts[$signal_index]}" | sed -E 's/^LOCKSTEP signal [^ ]+: ([0-9]+) of ([0-9]+) core cycles differ, first at (-?[0-9.]+) ns$/\1 \2 \3/')"
      if [ "$signal_differing" -gt 0 ]; then
        signal_texts+=("$signal differs in $signal_differing of $run_cycles core cycles from $signal_first ns")
        signal_runs[signal_index]=$((signal_runs[signal_index] + 1))
        signal_cycles[signal_index]=$((signal_cycles[signal_index] + signal_differing))
      else
        signal_texts+=("$signal equal in $run_cycles core cycles")
      fi
      [ "$signal_index" -gt 0 ] || cycles=$((cycles + run_cycles))
    done
    edges_compared=$((edges_compared + edges))
    echo "$check: $name $run: $port_text; $(printf '%s\n' "${signal_texts[@]}" | paste -sd ';' | sed 's/;/; /g')"

    [ "${#tables[@]}" -gt 0 ] || continue
    access_texts=()
    for table_index in "${!tables[@]}"; do
      table=${tables[$table_index]}
      read -r table_differing table_run_cycles table_time table_cycle writes reads <<< "$(echo "${accesses[$table_index]}" | sed -E 's/^LOCKSTEP table [^ ]+: ([0-9]+) of ([0-9]+) core cycles differ, first at (-?[0-9.]+) ns in core cycle (-?[0-9]+); ([0-9]+) writes, ([0-9]+) reads$/\1 \2 \3 \4 \5 \6/')"
      table_writes[table_index]=$((table_writes[table_index] + writes))
      table_reads[table_index]=$((table_reads[table_index] + reads))
      if [ "$table_differing" -gt 0 ]; then
        access_texts+=("$table differs in $table_differing of $table_run_cycles core cycles, first in core cycle $table_cycle at $table_time ns (${table_texts[$table_index]})")
        table_runs[table_index]=$((table_runs[table_index] + 1))
        table_cycles[table_index]=$((table_cycles[table_index] + table_differing))
        [ -n "$copy_table_first" ] || copy_table_first="$table in core cycle $table_cycle at $table_time ns of the $run run"
      else
        access_texts+=("$table $writes writes and $reads reads equal")
      fi
    done
    echo "$check: $name $run: accesses in $table_run_cycles core cycles: $(printf '%s\n' "${access_texts[@]}" | paste -sd ';' | sed 's/;/; /g')"
  done

  {
    echo "$check: $name: $(cat "$work/$name/title")"
    text="equal at the ports in ${#equal_runs[@]} of ${#runs[@]} runs"
    [ "${#free_runs[@]}" -eq 0 ] || text="$text, first differs on free ports in ${free_runs[*]}"
    [ "${#visible_runs[@]}" -eq 0 ] || text="$text, differs at the ports in ${visible_runs[*]}"
    [ -z "$changed" ] || text="$text, $edges_compared edges compared"
    for index in "${!signals[@]}"; do
      text="$text; ${signals[$index]} differs in ${signal_cycles[$index]} of $cycles core cycles, in ${signal_runs[$index]} runs"
    done
    echo "$check: $name: $text"
    if [ "${#tables[@]}" -gt 0 ]; then
      text=""
      for index in "${!tables[@]}"; do
        [ -z "$text" ] || text="$text; "
        text="$text${tables[$index]} ${table_writes[$index]} writes and ${table_reads[$index]} reads, differs in ${table_cycles[$index]} core cycles, in ${table_runs[$index]} runs"
      done
      echo "$check: $name: accesses in $cycles core cycles: $text"
    fi
  } > "$work/$name/summary"
  signal_differs=0
  for index in "${!signals[@]}"; do
    [ "${signal_runs[$index]}" -eq 0 ] || signal_differs=1
  done
  if [ "${#visible_runs[@]}" -gt 0 ]; then
    visible=$((visible + 1))
  elif [ -n "$changed" ] && [ "$signal_differs" -gt 0 ]; then
    signal_only=$((signal_only + 1))
  elif [ -n "$copy_table_first" ]; then
    table_only=$((table_only + 1))
    [ -n "$table_first" ] || table_first="$name first in $copy_table_first"
  fi
  total_edges=$((total_edges + edges_compared))
  total_cycles=$((total_cycles + cycles))
  for index in "${!tables[@]}"; do
    total_writes=$((total_writes + table_writes[index]))
    total_reads=$((total_reads + table_reads[index]))
  done
done

echo "$check: summary"
for name in "${names[@]}"; do
  cat "$work/$name/summary"
done

elapsed=$((SECONDS - started))
[ "$broken" -eq 0 ] || fail "$broken runs could not be judged ($elapsed s)"
if [ -z "$changed" ]; then
  [ "$visible" -eq 0 ] || fail "$visible of ${#names[@]} mutants differ at the ports ($elapsed s)"
  echo "mutant lockstep: PASS, no mutant of ${#names[@]} differs at a port that the specification fixes, in ${#runs[@]} runs each ($elapsed s)"
else
  [ "$visible" -eq 0 ] || fail "$visible of ${#names[@]} changed copies differ from $sources at the ports ($elapsed s)"
  [ "$signal_only" -eq 0 ] || fail "$signal_only of ${#names[@]} changed copies differ from $sources in a watched signal ($elapsed s)"
  [ "$table_only" -eq 0 ] || fail "$table_only of ${#names[@]} changed copies differ from $sources in the table accesses, $table_first ($elapsed s)"
  where="at every output at every edge"
  text="$total_edges edges and $total_cycles core cycles compared"
  if [ "${#tables[@]}" -gt 0 ]; then
    where="$where and in every access of ${#tables[@]} tables"
    text="$text, $total_writes writes and $total_reads reads"
  fi
  echo "release lockstep: PASS, $(IFS=,; echo "${names[*]}" | sed 's/,/, /g') from $changed equal to $sources $where of ${#runs[@]} runs, $text ($elapsed s)"
fi
