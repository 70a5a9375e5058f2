#!/bin/sh
# Usage: tests/scan/run.sh NETLIST CHAINS [BUILD]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chains=$2
build=${3:-$root/build/scan}
threads=${SIM_THREADS:-3}
# Each step's bound. Verilator took 3,553 s on a reordered netlist of 353,000 cells.
limit=${SIM_TIMEOUT:-10800}

for file in "$netlist" "$chains" "$root"/model/macros/*.v; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SIM FAIL: missing $file"
    exit 1
  fi
done
command -v verilator > /dev/null || { echo "SCAN-SIM FAIL: no verilator"; exit 1; }
mkdir -p "$build"
start=$(date +%s)

# CELL MODELS
sh "$root/tests/cells/make_cells.sh" "$build/cells.v" || { echo "SCAN-SIM FAIL: no cell models"; exit 1; }
sh "$root/tests/cells/stubs.sh" "$netlist" "$build/cells.v" "$build/stubs.v" || { echo "SCAN-SIM FAIL: cells without models"; exit 1; }

# CHAIN LENGTHS
python3 "$root/tests/scan/chains.py" params "$chains" > "$build/chains.svh" || {
  cat "$build/chains.svh"
  echo "SCAN-SIM FAIL: cannot read $chains"
  exit 1
}

# BUILD
# Lint warnings of the netlist are many and harmless, so only errors stop the build.
if ! timeout "$limit" verilator --cc --exe --main --timing --verilate-jobs 1 --output-groups 12 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH -Wno-TIMESCALEMOD \
    --top-module vce_scan_tb --Mdir "$build/obj" -o vce_scan_tb -I"$build" \
    --output-split 20000 --output-split-cfuncs 2000 \
    "$build/cells.v" "$build/stubs.v" "$root"/model/macros/*.v "$netlist" \
    "$root/tests/scan/vce_scan_tb.sv" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "SCAN-SIM FAIL: the testbench did not build, see $build/build.log"
  exit 1
fi

# The generated code is compiled at -O0. At -O1 GCC spends tens of minutes on each group of it,
# far more than the simulation then saves.
if ! timeout "$limit" make -C "$build/obj" -f Vvce_scan_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    > "$build/compile.log" 2>&1; then
  grep -E 'error' "$build/compile.log" | head -10
  echo "SCAN-SIM FAIL: the testbench did not compile, see $build/compile.log"
  exit 1
fi
built=$(date +%s)

# SHIFT
timeout "$limit" "$build/obj/vce_scan_tb" > "$build/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^(chain|FAIL|SCAN-SIM)' "$build/sim.log" | grep -v '^chain'
grep -c '^chain' "$build/sim.log" | sed 's/$/ chains shifted as expected/'
echo "scan-sim: build $((built - start)) s, shift $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN-SIM PASS' "$build/sim.log"; then
  grep -q '^SCAN-SIM' "$build/sim.log" || echo "SCAN-SIM FAIL: the simulation ended without a result (exit $status)"
  exit 1
fi
exit 0
