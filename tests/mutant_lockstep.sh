#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL mutant lockstep: $*"
  exit 1
}
trap 'echo "FAIL mutant lockstep: the script stopped at line $LINENO"' ERR

# Each patch applies to a copy of SOURCES with -p1. Its first line names the
# mutant, its second line is "signal: PATH" below the design's top, and an
# optional third line "free: PORT..." lists the ports at which the
# specification leaves the mutant's difference free.
[ $# -ge 2 ] || fail "usage: tests/mutant_lockstep.sh SOURCES PATCH..."
sources=$1
shift
patches=("$@")
design=${LOCKSTEP_DESIGN:-eco/release-1.5/design.json}
work=${LOCKSTEP_WORK:-build/mutants_lockstep}
threads=${THREADS:-4}
run_seconds=${LOCKSTEP_TIMEOUT:-300}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
wrapper=tests/lockstep_alkes_ddc.sv
all_ports="scan_out band_enable s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid m_axis_tdata m_axis_tvalid"
started=$SECONDS

# the make include of the tools sets SIMULATE, a command that takes -f LIST and --top NAME
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator"
command -v taskset > /dev/null || fail "no taskset to hold the runs to $threads processors"
[ -d "$sources/rtl" ] || fail "no rtl folder in '$sources'"
[ -r "$design" ] || fail "no design description $design"
[ -r "$wrapper" ] || fail "no $wrapper"
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "THREADS is '$threads', not a count"
[ "$threads" -le 4 ] || threads=4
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

cells=$work/cells.v
scripts/cell_models.sh "$stdcell" "$cells" || fail "no cell models could be made from $stdcell"
models=("$sources"/models/*.sv)
[ -r "${models[0]}" ] || fail "no macro models in $sources/models"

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

# mutated copies, every module renamed
names=()
for patch in "${patches[@]}"; do
  [ -r "$patch" ] || fail "no patch $patch"
  name=$(basename "$patch" .patch)
  [[ " ${names[*]} " != *" $name "* ]] || fail "two patches are named $name"
  title=$(sed -n 1p "$patch")
  signal=$(sed -n 2p "$patch" | sed -n -E 's/^signal: ([A-Za-z_][A-Za-z0-9_.]*(\[[0-9]+\][A-Za-z0-9_.]*)*)$/\1/p')
  [[ "$title" =~ ^mutant\ [0-9]+ ]] || fail "$patch does not start with a line naming the mutant"
  [ -n "$signal" ] || fail "$patch gives no 'signal: PATH' on its second line"
  free=""
  if sed -n 3p "$patch" | grep -q '^free:'; then
    free=$(sed -n 3p "$patch" | sed -E 's/^free: //; s/, because .*$//')
    for port in $free; do
      [[ " $all_ports " == *" $port "* ]] || fail "$patch names '$port' free, which is no output port"
    done
  fi

  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$sources/rtl" "$copy/"
  patch -d "$copy" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch" > "$copy/patch.log" 2>&1 \
    || fail "$patch does not apply to $sources (see $copy/patch.log)"
  ! diff -rq "$sources/rtl" "$copy/rtl" > /dev/null || fail "$patch changes nothing in $sources/rtl"

  mapfile -t modules < <(sed -n -E 's/^module ([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$copy"/rtl/*.sv | sort -u)
  [ "${#modules[@]}" -gt 0 ] || fail "no module in $copy/rtl"
  pattern=$(IFS='|'; echo "${modules[*]}")
  perl -pi -e "s/\\b($pattern)\\b/\$1_mutant/g" "$copy"/rtl/*.sv
  ! grep -qwE "$pattern" "$copy"/rtl/*.sv || fail "a module name in $copy/rtl kept its old name"
  grep -qE '^module alkes_ddc_mutant\b' "$copy/rtl/alkes_ddc.sv" || fail "no module alkes_ddc_mutant in $copy/rtl"

  {
    echo "+define+LOCKSTEP_SIGNAL=$signal"
    echo "$cells"
    printf '%s\n' "${models[@]}" "${original_files[@]}"
    for file in "${original_files[@]}"; do
      echo "$copy/rtl/${file##*/}"
    done
    echo "$wrapper"
    while read -r file; do
      [ -r "$file" ] || fail "no bench file $file"
      echo "$file"
    done < "$work/bench_files"
  } > "$copy/files.f"

  echo "$title" > "$copy/title"
  echo "$signal" > "$copy/signal"
  echo "$free" > "$copy/free"
  names+=("$name")
done

# every mutant in every run, one simulation on each processor
mapfile -t processors < <(python3 -c 'import os; print("\n".join(map(str, sorted(os.sched_getaffinity(0)))))')
[ "${#processors[@]}" -ge 1 ] || fail "no processor to run on"
lanes=$(( threads < ${#processors[@]} ? threads : ${#processors[@]} ))
jobs=()
for name in "${names[@]}"; do
  for index in "${!runs[@]}"; do
    jobs+=("$name $index")
  done
done

echo "mutant lockstep: ${#names[@]} mutants of $sources in ${#runs[@]} runs of $bench_top, $lanes at a time, $run_seconds s each at most"
for lane in $(seq 0 $((lanes - 1))); do
  (
    for job in "${!jobs[@]}"; do
      [ $((job % lanes)) -eq "$lane" ] || continue
      read -r name index <<< "${jobs[$job]}"
      log=$work/runs/$name.${run_names[$index]}.log
      status=0
      # word splitting of the plusargs is intended
      # shellcheck disable=SC2086
      timeout "$run_seconds" taskset -c "${processors[$lane]}" $SIMULATE -f "$work/$name/files.f" --top "$bench_top" ${runs[$index]} \
        > "$log" 2>&1 || status=$?
      echo "$status" > "$work/runs/$name.${run_names[$index]}.status"
    done
  ) &
done
wait

# A run counts when it ends with status 0 and BENCH PASS, which the original
# design gives because it drives the ports, and with one line of each count.
# Up to the first difference both copies see the stimulus that the mutant
# alone would see. After it the testbench answers the original only, so
# later differences are listed but not judged.
ports_line='^LOCKSTEP ports: [0-9]+ of [0-9]+ edges differ;( [a-z_]+=[0-9]+@[0-9.]+)*$'
first_line='^LOCKSTEP first difference: -?[0-9.]+ ns;( [a-z_]+)*$'
signal_line='^LOCKSTEP signal: [0-9]+ of [0-9]+ core cycles differ, first at -?[0-9.]+ ns$'
broken=0
visible=0
for name in "${names[@]}"; do
  signal=$(cat "$work/$name/signal")
  free=$(cat "$work/$name/free")
  equal_runs=()
  free_runs=()
  visible_runs=()
  signal_runs=0
  signal_cycles=0
  cycles=0
  for index in "${!runs[@]}"; do
    run=${run_names[$index]}
    log=$work/runs/$name.$run.log
    [ -r "$work/runs/$name.$run.status" ] || fail "run $run of $name left no status"
    status=$(cat "$work/runs/$name.$run.status")
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
    ports=$(grep -E "$ports_line" "$log" || true)
    first=$(grep -E "$first_line" "$log" || true)
    counts=$(grep -E "$signal_line" "$log" || true)
    reasons=()
    [ "$status" -eq 0 ] || reasons+=("the simulation ended with status $status")
    [ "$last" = "BENCH PASS" ] || reasons+=("no BENCH PASS (last bench line: '$last')")
    [ "$(echo "$ports" | grep -c .)" -eq 1 ] || reasons+=("no single line of port differences")
    [ "$(echo "$first" | grep -c .)" -eq 1 ] || reasons+=("no single line of the first difference")
    [ "$(echo "$counts" | grep -c .)" -eq 1 ] || reasons+=("no single line of signal differences")
    if [ "${#reasons[@]}" -gt 0 ]; then
      for reason in "${reasons[@]}"; do
        echo "mutant lockstep: $name $run: $reason (log in $log)"
      done
      broken=$((broken + 1))
      continue
    fi

    read -r differing edges by_port <<< "$(echo "$ports" | sed -E 's/^LOCKSTEP ports: ([0-9]+) of ([0-9]+) edges differ;(.*)$/\1 \2 \3/')"
    read -r first_time first_ports <<< "$(echo "$first" | sed -E 's/^LOCKSTEP first difference: (-?[0-9.]+) ns;(.*)$/\1 \2/')"
    read -r signal_differing run_cycles signal_first <<< "$(echo "$counts" | sed -E 's/^LOCKSTEP signal: ([0-9]+) of ([0-9]+) core cycles differ, first at (-?[0-9.]+) ns$/\1 \2 \3/')"

    if [ "$differing" -eq 0 ]; then
      port_text="ports equal at $edges edges"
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
    if [ "$signal_differing" -gt 0 ]; then
      signal_text="$signal differs in $signal_differing of $run_cycles core cycles from $signal_first ns"
      signal_runs=$((signal_runs + 1))
      signal_cycles=$((signal_cycles + signal_differing))
    else
      signal_text="$signal equal in $run_cycles core cycles"
    fi
    cycles=$((cycles + run_cycles))
    echo "mutant lockstep: $name $run: $port_text; $signal_text"
  done

  {
    echo "mutant lockstep: $name: $(cat "$work/$name/title")"
    text="equal at the ports in ${#equal_runs[@]} of ${#runs[@]} runs"
    [ "${#free_runs[@]}" -eq 0 ] || text="$text, first differs on free ports in ${free_runs[*]}"
    [ "${#visible_runs[@]}" -eq 0 ] || text="$text, differs at the ports in ${visible_runs[*]}"
    echo "mutant lockstep: $name: $text; $signal differs in $signal_cycles of $cycles core cycles, in $signal_runs runs"
  } > "$work/$name/summary"
  [ "${#visible_runs[@]}" -eq 0 ] || visible=$((visible + 1))
done

echo "mutant lockstep: summary"
for name in "${names[@]}"; do
  cat "$work/$name/summary"
done

elapsed=$((SECONDS - started))
[ "$broken" -eq 0 ] || fail "$broken runs could not be judged ($elapsed s)"
[ "$visible" -eq 0 ] || fail "$visible of ${#names[@]} mutants differ at the ports ($elapsed s)"
echo "mutant lockstep: PASS, no mutant of ${#names[@]} differs at a port that the specification fixes, in ${#runs[@]} runs each ($elapsed s)"
