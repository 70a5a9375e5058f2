#!/bin/bash
# Usage: tests/mbist/run.sh NETLIST [BUILD]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
build=${2:-$root/build/mbist}
threads=${SIM_THREADS:-3}
# Each step's bound. Verilator took 3,553 s on a reordered netlist of 353,000 cells.
limit=${SIM_TIMEOUT:-10800}

for file in "$netlist" "$root"/model/macros/*.v; do
  if [ ! -s "$file" ]; then
    echo "MBIST-SIM FAIL: missing $file"
    exit 1
  fi
done
command -v verilator > /dev/null || { echo "MBIST-SIM FAIL: no verilator"; exit 1; }
mkdir -p "$build"
start=$(date +%s)

# MODELS
# The shims take the macro names, so the project's models are compiled under a suffix.
sh "$root/tests/cells/make_cells.sh" "$build/cells.v" || { echo "MBIST-SIM FAIL: no cell models"; exit 1; }
sh "$root/tests/cells/stubs.sh" "$netlist" "$build/cells.v" "$build/stubs.v" || { echo "MBIST-SIM FAIL: cells without models"; exit 1; }
for model in fakeram_256x128 fakeram7_64x256 fakeregfile_128x64; do
  sed "s/^module $model\b/module ${model}_model/" "$root/model/macros/$model.v" > "$build/${model}_model.v"
  grep -q "^module ${model}_model" "$build/${model}_model.v" || { echo "MBIST-SIM FAIL: cannot rename $model"; exit 1; }
done

# BUILD
if ! timeout "$limit" verilator --cc --exe --main --timing --verilate-jobs 1 --output-groups 12 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH -Wno-TIMESCALEMOD \
    --top-module vce_mbist_tb --Mdir "$build/obj" -o vce_mbist_tb \
    --output-split 20000 --output-split-cfuncs 2000 \
    "$build/cells.v" "$build/stubs.v" "$build"/*_model.v "$root/tests/mbist/macro_faults.v" \
    "$netlist" "$root/tests/mbist/vce_mbist_tb.sv" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "MBIST-SIM FAIL: the testbench did not build, see $build/build.log"
  exit 1
fi

# The generated code is compiled at -O0. At -O1 GCC spends tens of minutes on each group of it,
# far more than the simulation then saves.
if ! timeout "$limit" make -C "$build/obj" -f Vvce_mbist_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    > "$build/compile.log" 2>&1; then
  grep -E 'error' "$build/compile.log" | head -10
  echo "MBIST-SIM FAIL: the testbench did not compile, see $build/compile.log"
  exit 1
fi
built=$(date +%s)

# CASES
# Good memories first, then one stuck-at cell in each macro, named with its result bit.
cat > "$build/cases.txt" <<CASES
none -1
u_session/bank0/ 0
u_session/bank1/ 1
u_session/bank2/ 2
u_session/bank3/ 3
u_cmdq_cipher/ram/ 4
u_cmdq_digest/ram/ 5
u_merge/context/ 6
u_merge/status0/ 7
u_merge/status1/ 8
u_qctx/ram/ 9
CASES

run_case() {
  fault=$1
  bit=$2
  log="$build/case_$(echo "$fault" | tr '/' '_' | sed 's/_$//').log"
  case_start=$(date +%s)
  if [ "$fault" = none ]; then
    timeout "$limit" "$build/obj/vce_mbist_tb" > "$log" 2>&1
  else
    timeout "$limit" "$build/obj/vce_mbist_tb" "+fault=$fault" "+expect=$bit" > "$log" 2>&1
  fi
  echo "wall $(( $(date +%s) - case_start )) s" >> "$log"
}
while read -r fault bit; do
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do sleep 2; done
  run_case "$fault" "$bit" &
done < "$build/cases.txt"
wait
finished=$(date +%s)

# RESULTS
status=0
while read -r fault bit; do
  log="$build/case_$(echo "$fault" | tr '/' '_' | sed 's/_$//').log"
  faults=$(grep -c '^fault: ' "$log")
  expected=1
  [ "$fault" = none ] && expected=0
  if [ "$faults" -ne "$expected" ]; then
    echo "MBIST-SIM FAIL $fault: $faults macros took the fault, not $expected"
    status=1
  fi
  grep -E '^(FAIL|MBIST-SIM|done after)' "$log" | sed "s|^done after|$fault: done after|"
  grep -q '^MBIST-SIM PASS' "$log" || status=1
  grep -q '^MBIST-SIM' "$log" || { echo "MBIST-SIM FAIL $fault: no result, see $log"; status=1; }
done < "$build/cases.txt"
echo "mbist-sim: build $((built - start)) s, 11 cases $((finished - built)) s on $threads threads"
[ $status -eq 0 ] && echo "MBIST-SIM PASS: good memories and all ten faulty macros" || echo "MBIST-SIM FAIL"
exit $status
