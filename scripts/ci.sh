#!/bin/bash
# landing checks: the bench on the sources of every release, coverage and
# mutants on the newest sources only (the older ones differ from them only by
# the later patches), the clip bench, flow through global placement,
# equivalence, early constraint check and floorplan targets
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL (last lines of build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step signoff-function signoff run signoff/alkes_ddc.toml --only lock,design,bench --out build/ci/signoff-function
step eco-sources make eco-tree
step signoff-eco-function signoff run signoff/alkes_ddc_eco.toml --only lock,design,bench --out build/ci/signoff-eco-function
step signoff-grade-bench signoff run signoff/alkes_ddc_1g25.toml --only lock,design,bench --out build/ci/signoff-grade-bench
step metal-sources make metal-tree
step signoff-metal-function signoff run signoff/alkes_ddc_1g25_eco.toml --only lock,design,bench --out build/ci/signoff-metal-function
step lp-sources make lp-tree
step signoff-lp-function signoff run signoff/alkes_ddc_1g25_lp.toml --only lock,design,bench --out build/ci/signoff-lp-function
step mac3-sources make mac3-tree
step signoff-mac3-function signoff run signoff/alkes_ddc_mac3.toml --only lock,design,bench --out build/ci/signoff-mac3-function
step mac3rf-sources make mac3rf-tree
step signoff-mac3rf-function signoff run signoff/alkes_ddc_mac3rf.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-mac3rf-function
step clip make check-clip
step flow make ci-flow
step equivalence make equivalence
step signoff-early make early
step floorplan make check-floorplan

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
