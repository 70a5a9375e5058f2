#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the count of steps.
# The four-state checks (one core) and the BIST unit testbench run beside the function checks
# and then the flow through global placement. The mutant check runs two proofs of about 21 GB
# each at once, so the flow waits for it.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo 0 > "build/ci/$name.rc"
    echo "PASS $name ($(( $(date +%s) - start )) s): $*"
  else
    echo 1 > "build/ci/$name.rc"
    echo "FAIL $name ($(( $(date +%s) - start )) s): $*"
  fi
}

# Global placement in CI is not timing driven, to save time: the checks that follow it judge
# constraints, floorplan, chains and taps, not slack.
# A verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0 with their open rows listed.
{ step fourstate bash tests/fourstate/run.sh; step fourstate_bad make fourstate-bad; } &
step bist_unit make bist-unit &
step function signoff run signoff/vce.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function
step flow make ci-flow GPL_TIMING_DRIVEN=0
wait

passed=0
failed=0
missed=()
for name in function fourstate fourstate_bad bist_unit flow; do
  echo "=== $name, last lines of build/ci/$name.log"
  tail -n 15 "build/ci/$name.log"
  if [ "$(cat "build/ci/$name.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
done
echo "CI steps that failed: ${missed[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
