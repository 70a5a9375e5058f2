#!/bin/bash
# Usage: tests/fourstate/seeds.sh NETLIST [BUILD]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
build=${2:-$root/build/fourstate_seeds}
threads=${SIM_THREADS:-3}
limit=${SIM_TIMEOUT:-3600}
seeds="1 2 3 4"

for file in "$netlist" "$root"/model/macros/*.v; do
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    echo "SEEDS FAIL: missing ${file:-netlist}"
    exit 1
  fi
done
mkdir -p "$build"
start=$(date +%s)

# BUILD
# Every flop and every unknown the bench assigns start at a value drawn from the seed.
sh "$root/tests/cells/make_cells.sh" "$build/cells.v" || { echo "SEEDS FAIL: no cell models"; exit 1; }
sh "$root/tests/cells/stubs.sh" "$netlist" "$build/cells.v" "$build/stubs.v" || { echo "SEEDS FAIL: cells without models"; exit 1; }
if ! timeout "$limit" verilator --cc --exe --main --timing --verilate-jobs 1 --output-groups 12 -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --top-module vce_fourstate_tb --Mdir "$build/obj" -o vce_fourstate_tb \
    --output-split 20000 --output-split-cfuncs 2000 \
    "$build/cells.v" "$build/stubs.v" "$root"/model/macros/*.v "$netlist" \
    "$root/tests/fourstate/vce_fourstate_tb.sv" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "SEEDS FAIL: the testbench did not build, see $build/build.log"
  exit 1
fi
if ! timeout "$limit" make -C "$build/obj" -f Vvce_fourstate_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    > "$build/compile.log" 2>&1; then
  echo "SEEDS FAIL: the testbench did not compile, see $build/compile.log"
  exit 1
fi
built=$(date +%s)

# RUNS
status=0
for case in reset trst_held; do
  for seed in $seeds; do
    timeout "$limit" "$build/obj/vce_fourstate_tb" "+$case" +verilator+rand+reset+2 "+verilator+seed+$seed" \
      > "$build/${case}_$seed.log" 2>&1
    grep -h '^SIGNATURE' "$build/${case}_$seed.log" | sed "s/\$/ seed $seed/"
  done
  count=$(cat "$build/${case}"_*.log | grep '^SIGNATURE' | awk '{print $3}' | sort -u | wc -l)
  runs=$(cat "$build/${case}"_*.log | grep -c '^SIGNATURE')
  if [ "$runs" -ne 4 ] || [ "$count" -ne 1 ]; then
    echo "SEEDS FAIL $case: $runs runs gave $count signatures"
    status=1
  fi
done
echo "seeds: build $((built - start)) s, runs $(( $(date +%s) - built )) s"
[ $status -eq 0 ] && echo "SEEDS PASS: the control outputs after reset do not depend on the start state" || echo "SEEDS FAIL"
exit $status
