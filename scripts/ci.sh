#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Each level's layout runs at its own pinned thread count, so that its result
# does not depend on what runs beside it. Five levels at three threads fill the
# fifteen cores of the CI machine.
BENCH_CORES=${BENCH_CORES:-15}
LEVEL_THREADS=${LEVEL_THREADS:-3}
LEVEL_JOBS=${LEVEL_JOBS:-5}

status_dir=build/ci/status
rm -rf $status_dir
mkdir -p $status_dir

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "FAIL unfinished" > $status_dir/$name
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > $status_dir/$name
    echo "== $name: pass, $((SECONDS - start)) s"
  else
    echo "FAIL $((SECONDS - start))" > $status_dir/$name
    echo "== $name: FAIL, $((SECONDS - start)) s (build/ci/$name.log)"
  fi
}

# source trees of the levels
step eco-sources make eco-tree
step metal-sources make metal-tree
step lp-sources make lp-tree
step mac3-sources make mac3-tree
step mac3rf-sources make mac3rf-tree

# bench on every level, coverage and mutants on the newest sources only
step bench-1g2 signoff run signoff/alkes_ddc.toml -j $BENCH_CORES --only lock,design,bench --out build/ci/signoff-1g2
step bench-1g25 signoff run signoff/alkes_ddc_1g25.toml -j $BENCH_CORES --only lock,design,bench --out build/ci/signoff-1g25
step bench-1g25lp signoff run signoff/alkes_ddc_1g25_lp.toml -j $BENCH_CORES --only lock,design,bench --out build/ci/signoff-1g25lp
step bench-mac3 signoff run signoff/alkes_ddc_mac3.toml -j $BENCH_CORES --only lock,design,bench --out build/ci/signoff-mac3
step bench-mac3rf signoff run signoff/alkes_ddc_mac3rf.toml -j $BENCH_CORES --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-mac3rf
step clip make check-clip

# every level through global placement with its checks and the floorplan
# check, its placed netlist against its RTL, and the sign-off's early check
level() {
  local grade=$1
  local name=$2
  step flow-$name make GRADE=$grade THREADS=$LEVEL_THREADS ci-flow
  step equivalence-$name make GRADE=$grade THREADS=$LEVEL_THREADS equivalence
  step early-$name make GRADE=$grade THREADS=$LEVEL_THREADS early
}

for entry in :1g2 1g25:1g25 1g25lp:1g25lp mac3:mac3 mac3rf:mac3rf; do
  while [ "$(jobs -rp | wc -l)" -ge "$LEVEL_JOBS" ]; do
    wait -n
  done
  level "${entry%%:*}" "${entry#*:}" &
done
wait

passed=0
failed=0
failures=()
for file in $status_dir/*; do
  read -r result seconds < "$file"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$file")")
  fi
done
for name in "${failures[@]}"; do
  echo
  echo "last lines of build/ci/$name.log"
  tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
done

echo
echo "failed steps: ${failures[*]:-none}"
echo "total time: $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
