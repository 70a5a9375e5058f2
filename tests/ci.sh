#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the count of steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
  fi
  tail -n 15 "build/ci/$name.log"
}

# A verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0 with their open rows listed.
step function signoff run signoff/vce.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function
step fourstate bash tests/fourstate/run.sh
step fourstate_bad make fourstate-bad
step flow make ci-flow

echo "CI steps that failed: ${missed[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
