#!/bin/bash
# Usage: tests/bist_unit/run.sh [before] [BUILD]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-current}
build=${2:-$root/build/bist_unit_$mode}
threads=${SIM_THREADS:-3}
limit=${SIM_TIMEOUT:-300}
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
units="vce_pkg.sv vce_reset_sync.sv vce_sync.sv vce_tap.sv vce_mbist.sv vce_sram_64x256.sv"
[ "$threads" -gt 3 ] && threads=3

command -v verilator > /dev/null || { echo "BIST-UNIT FAIL: no verilator"; exit 1; }
command -v git > /dev/null || { echo "BIST-UNIT FAIL: no git"; exit 1; }
mkdir -p "$build"
rm -rf "$build/rtl" "$build/obj"
mkdir -p "$build/rtl"

# RTL
# The before case takes the units from commit 9c66957, which holds the BIST start and status
# faults, so that the testbench is seen to fail on them.
case $mode in
  current)
    for unit in $units; do
      cp "$root/rtl/$unit" "$build/rtl/$unit" || { echo "BIST-UNIT FAIL: missing rtl/$unit"; exit 1; }
    done
    ;;
  before)
    for unit in $units; do
      git -C "$root" show "9c66957:rtl/$unit" > "$build/rtl/$unit" 2> "$build/git.log" || {
        echo "BIST-UNIT FAIL: cannot read rtl/$unit at 9c66957, see $build/git.log"
        exit 1
      }
    done
    ;;
  *)
    echo "BIST-UNIT FAIL: unknown case $mode"
    exit 1
    ;;
esac

# MODELS
# The collar's macro is the shim of the BIST netlist check, which runs the project's model and a
# copy with a stuck-at cell, so the models are compiled under a suffix.
for model in fakeram_256x128 fakeram7_64x256 fakeregfile_128x64; do
  sed "s/^module $model\b/module ${model}_model/" "$root/model/macros/$model.v" > "$build/${model}_model.v"
  grep -q "^module ${model}_model" "$build/${model}_model.v" || { echo "BIST-UNIT FAIL: cannot rename $model"; exit 1; }
done
cells=$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
[ -s "$cells" ] || { echo "BIST-UNIT FAIL: missing $cells"; exit 1; }

# BUILD
start=$(date +%s)
sources=$(for unit in $units; do echo "$build/rtl/$unit"; done)
if ! timeout "$limit" verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module vce_bist_unit_tb --Mdir "$build/obj" -o vce_bist_unit_tb \
    $sources "$cells" "$build"/*_model.v "$root/tests/mbist/macro_faults.v" \
    "$root/tests/bist_unit/vce_bist_unit_tb.sv" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "BIST-UNIT FAIL: the testbench did not build, see $build/build.log"
  exit 1
fi
built=$(date +%s)

# RUN
# The collar is the only instance whose path holds u_collar, so its macro alone reads the fault.
timeout "$limit" "$build/obj/vce_bist_unit_tb" +fault=u_collar/ > "$build/sim.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|case|fault|BIST-UNIT)' "$build/sim.log"
echo "bist-unit: $mode RTL, build $((built - start)) s, run $(( $(date +%s) - built )) s"
if [ "$code" -ne 0 ]; then
  echo "BIST-UNIT FAIL: the simulation ended with code $code, see $build/sim.log"
  exit 1
fi
if [ "$(grep -c '^fault: ' "$build/sim.log")" -ne 1 ]; then
  echo "BIST-UNIT FAIL: the fault did not reach exactly one macro"
  exit 1
fi
grep -q '^FAIL' "$build/sim.log" && exit 1
[ "$(grep '^BIST-UNIT' "$build/sim.log" | tail -n 1)" = "BIST-UNIT PASS" ]
