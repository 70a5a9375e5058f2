#!/bin/sh
# Builds and runs the Murphi models with rumur; fails on any error or time-out.
set -e
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/vce-work/model}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

run() {
  name=$1
  source=$2
  deadlock=$3
  rumur --deadlock-detection "$deadlock" "$source" --output "$build/$name.c"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  if ! timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1; then
    grep -A2 "error trace for\|Status" "$build/$name.log" || true
    echo "FAIL $name (log in $build/$name.log)"
    exit 1
  fi
  grep -q "No error found" "$build/$name.log"
  states=$(grep "rules fired in" "$build/$name.log" | grep -v explored | tail -1 | sed "s/^[[:space:]]*//")
  echo "PASS $name: $states, $(( $(date +%s) - start )) s wall"
}

for case in 1 2 3; do
  sed "s/^  FAULT_CASE: 1;/  FAULT_CASE: $case;/" "$here/messages.m" > "$build/messages_$case.m"
  run "messages_$case" "$build/messages_$case.m" stuck
done
# One firing is one clock cycle, so a state whose every cycle leads back to
# itself is the deadlock.
run pipeline "$here/pipeline.m" stuttering
