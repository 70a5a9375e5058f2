#!/bin/sh
# Usage: tests/cells/make_cells.sh OUTPUT
set -eu

output=$1
here=$(cd "$(dirname "$0")" && pwd)
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$output")"

libraries=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries="$libraries $(ls $liberty/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)"
  done
  libraries="$libraries $liberty/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done
for file in $libraries; do
  [ -f "$file" ] || { echo "make_cells: missing $file"; exit 1; }
done

# Yosys writes every cell with a function. Latches and clock gates come from
# latches.v instead, so their Yosys versions are dropped.
yosys -q -l "$output.log" -p "
  read_liberty -ignore_miss_func -ignore_miss_dir $libraries
  write_verilog -noattr $output.liberty
" > /dev/null
[ -s "$output.liberty" ] || { echo "make_cells: Yosys wrote no models, see $output.log"; exit 1; }

{
  cat "$here/latches.v"
  awk '/^module (DLL|DHL)/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$output.liberty"
  for vt in R L SL; do
    for drive in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do
      echo "\`VCE_ICG(ICG${drive}_ASAP7_75t_$vt)"
    done
    for drive in x1 x2 x3; do
      echo "\`VCE_LATCH_LOW(DLL${drive}_ASAP7_75t_$vt)"
      echo "\`VCE_LATCH_HIGH(DHL${drive}_ASAP7_75t_$vt)"
    done
  done
} > "$output"
rm -f "$output.liberty"
echo "make_cells: $(grep -c '^module' "$output") models and $(grep -c '^`VCE_' "$output") latch and gate models in $output"
