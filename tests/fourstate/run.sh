#!/bin/sh
# Usage: tests/fourstate/run.sh [bad | netlist NETLIST]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fourstate
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mode=${1:-good}
models="$root/model/macros/fakeram_256x128.v $root/model/macros/fakeram7_64x256.v $root/model/macros/fakeregfile_128x64.v"
bench=$root/tests/fourstate/vce_fourstate_tb.sv
limit=600

# NETLIST
# The same bench runs on a gate-level netlist, with every cell taken from its Liberty
# function and the latches and clock gates from tests/cells.
if [ "$mode" = netlist ]; then
  netlist=${2:-}
  build=$root/build/fourstate_netlist
  limit=${SIM_TIMEOUT:-5400}
  mkdir -p "$build"
  if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
    echo "FOURSTATE FAIL: missing netlist ${netlist:-(none given)}"
    exit 1
  fi
  sh "$root/tests/cells/make_cells.sh" "$build/cells.v" || { echo "FOURSTATE FAIL: no cell models"; exit 1; }
  sh "$root/tests/cells/stubs.sh" "$netlist" "$build/cells.v" "$build/stubs.v" || {
    echo "FOURSTATE FAIL: cells without models"
    exit 1
  }
  start=$(date +%s)
  if ! timeout "$limit" iverilog -g2012 -o "$build/sim" -s vce_fourstate_tb "$build/cells.v" "$build/stubs.v" \
      $models "$netlist" "$bench" > "$build/iverilog.log" 2>&1; then
    grep -iE 'error' "$build/iverilog.log" | head -10
    echo "FOURSTATE FAIL: Icarus could not compile $netlist, see $build/iverilog.log"
    exit 1
  fi
  echo "fourstate: compiled $netlist in $(( $(date +%s) - start )) s"
else
  mkdir -p "$build"
  rm -rf "$build/rtl"
  mkdir -p "$build/rtl"
  cp "$root"/rtl/*.sv "$build/rtl/"

  # The bad case removes the reset of csr_bvalid, which the check must find.
  if [ "$mode" = bad ]; then
    sed -i '0,/csr_bvalid <= 1.b0;/{/csr_bvalid <= 1.b0;/d}' "$build/rtl/vce_csr.sv"
    if cmp -s "$root/rtl/vce_csr.sv" "$build/rtl/vce_csr.sv"; then
      echo "fourstate: the bad case did not apply"
      exit 1
    fi
  elif [ "$mode" != good ]; then
    echo "fourstate: unknown case $mode"
    exit 1
  fi

  sources="$build/rtl/vce_pkg.sv $(ls "$build"/rtl/*.sv | grep -v '/vce_pkg.sv$' | tr '\n' ' ')"
  cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

  # Icarus reads the RTL directly where it can. Otherwise the design is taken as
  # Yosys elaborates it with read_slang and proc, and the files Icarus rejected are named.
  if iverilog -g2012 -o "$build/sim" -s vce_fourstate_tb $sources $models $cells "$bench" > "$build/iverilog.log" 2>&1; then
    echo "fourstate: Icarus reads the RTL directly"
  else
    echo "fourstate: Icarus rejects these RTL files, so the Yosys elaboration is simulated:"
    grep -E '^[^ :]+\.sv:[0-9]+: (syntax )?error' "$build/iverilog.log" | sed "s|$build/rtl/||" | sort -u | head -20
    yosys -q -l "$build/yosys.log" -p "
      read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
      read_verilog -lib $models
      read_slang $sources
      hierarchy -top vce
      proc
      chformal -remove
      bmuxmap
      demuxmap
      bwmuxmap
      opt_clean
      write_verilog -noattr $build/vce_elaborated.v
    " > /dev/null 2>&1
    if [ ! -s "$build/vce_elaborated.v" ]; then
      echo "fourstate: Yosys could not elaborate the design, see $build/yosys.log"
      grep -E 'error|ERROR' "$build/yosys.log" | head -10
      exit 1
    fi
    if ! iverilog -g2012 -o "$build/sim" -s vce_fourstate_tb "$build/vce_elaborated.v" $models $cells "$bench" > "$build/iverilog.log" 2>&1; then
      echo "fourstate: Icarus could not compile the elaborated design, see $build/iverilog.log"
      exit 1
    fi
  fi
fi

status=0
for case in reset trst_held; do
  start=$(date +%s)
  # FOURSTATE_DUMP=NS also writes the nets of the block up to NS, for trace_unknown.py.
  (cd "$build" && timeout "$limit" vvp -n "$build/sim" "+$case" ${FOURSTATE_DUMP:+"+dump=$FOURSTATE_DUMP"}) > "$build/$case.log" 2>&1
  result=$?
  grep -v '^VCD' "$build/$case.log" | grep -E '^(unknown|table|control|FOURSTATE)' | head -25
  if [ $result -eq 124 ]; then
    echo "FOURSTATE FAIL $case: time-out after $limit s"
  fi
  echo "fourstate: $case ran $(( $(date +%s) - start )) s"
  if ! grep -q "^FOURSTATE PASS $case" "$build/$case.log"; then
    status=1
  fi
done

if [ "$mode" = bad ]; then
  if [ $status -ne 0 ]; then
    echo "fourstate: the bad case fails, as it must"
    exit 0
  fi
  echo "fourstate: the bad case passed, so the check is blind"
  exit 1
fi
exit $status
