#!/usr/bin/env bash
# Usage: tests/rate/run.sh BUILD_DIR [JOBS]
# The bench's workload run at the ring placements below, each window held to 4.0 cycles a request.
# Exits 1 when a window reads over 4.0 or a run does not print both figures.
set -u
cd "$(dirname "$0")/../.."
build=$1
jobs=${2:-4}
mkdir -p "$build/logs"

# BUILD
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rtl="rtl/vce_pkg.sv $(ls rtl/*.sv | grep -v vce_pkg.sv)"
bench="model/vce_ref.sv tb/vce_tb_pkg.sv tb/vce_tb_axi_read.sv tb/vce_tb_axi_write.sv tb/vce_tb_engine.sv tb/vce_tb_hold.sv tb/vce_tb.sv"
verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style --top-module vce_tb --timescale 1ns/1ps \
  -j "$jobs" --Mdir "$build/obj" -o vtb model/macros/*.v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $rtl $bench > "$build/build.log" 2>&1 ||
  { tail -n 20 "$build/build.log"; echo "rate: the bench did not build"; exit 1; }

# PLACEMENTS
# Table, available ring and used ring, in bytes past their boundaries; "mixed" is the bench's own
# workload, whose queues step through the offsets.
placements="mixed 0,0,0 32,14,40 16,18,12 48,28,24 48,8,28 16,26,48 48,28,56 32,36,60 0,30,20 16,2,4 32,0,0
  48,62,60 0,14,44 32,50,8"
for p in $placements; do
  if [ "$p" = mixed ]; then echo "$p"; else echo "$p +placement=$p"; fi
done | xargs -P "$jobs" -L 1 sh -c '"$0"/obj/vtb +test=workload $2 > "$0/logs/$1.log" 2>&1' "$build"

# TABLE
failed=0
printf "%-10s %8s %8s\n" placement first continued
for p in $placements; do
  line=$(grep -h "^cycles per request:" "$build/logs/$p.log")
  first=$(echo "$line" | sed -n 's/.*: \([0-9.]*\) in the first.*/\1/p')
  second=$(echo "$line" | sed -n 's/.*, \([0-9.]*\) in the continued.*/\1/p')
  if [ -z "$first" ] || [ -z "$second" ]; then
    echo "$p: no figures (log $build/logs/$p.log)"
    failed=1
    continue
  fi
  mark=""
  if awk -v a="$first" -v b="$second" 'BEGIN { exit !(a > 4.0 || b > 4.0) }'; then
    mark=" over 4.0"
    failed=1
  fi
  printf "%-10s %8s %8s%s\n" "$p" "$first" "$second" "$mark"
done
[ "$failed" -eq 0 ] && echo "rate: every window at most 4.0" || echo "rate: FAIL"
exit "$failed"
