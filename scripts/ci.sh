#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    tail -n 3 "build/ci/$name.log"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

step function signoff run signoff/anafi_xfb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function
step place make place
step check-floorplan make check-floorplan
step check-floorplan-fails make test-check-floorplan
step flow-checks-fail make test-flow-checks
step x-check make x-check
step x-check-fails make test-x-check
step early signoff run signoff/anafi_xfb.toml --early build/flow/3_2_place.odb --out build/signoff/ci_early

echo "$passed passed, $failed failed"
test "$failed" -eq 0
