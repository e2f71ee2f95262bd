#!/bin/bash
# landing checks: function of release 1.0, of the patched sources of releases
# 1.1 and 1.3 and of the 1.25 GHz grade's bench, the clip bench, flow through
# global placement, equivalence, early constraint check and floorplan targets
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
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL (last lines of build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step signoff-function signoff run signoff/alkes_ddc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
step eco-sources make eco-tree
step signoff-eco-function signoff run signoff/alkes_ddc_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-eco-function
step signoff-grade-bench signoff run signoff/alkes_ddc_1g25.toml --only lock,design,bench --out build/ci/signoff-grade-bench
step metal-sources make metal-tree
step signoff-metal-function signoff run signoff/alkes_ddc_1g25_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-metal-function
step clip make check-clip
step flow make ci-flow
step equivalence make equivalence
step signoff-early make early
step floorplan make check-floorplan

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
