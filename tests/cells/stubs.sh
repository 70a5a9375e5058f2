#!/bin/sh
# Usage: tests/cells/stubs.sh NETLIST CELLS OUTPUT
# Writes empty modules for the physical cells of NETLIST (tap, filler, decap) that CELLS
# does not define. A missing cell with any connection fails.
set -eu

netlist=$1
cells=$2
output=$3

grep -oE '^module [A-Za-z0-9_]+' "$cells" | awk '{print $2}' | sort -u > "$output.defined"
grep -oE '`VCE_[A-Z_]+\([A-Za-z0-9_]+\)' "$cells" | sed 's/.*(\(.*\))/\1/' | sort -u >> "$output.defined"
awk '/^ *[A-Za-z][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(/ {print $1}' "$netlist" | sort -u > "$output.used"

: > "$output"
status=0
for cell in $(sort -u "$output.defined" | comm -13 - "$output.used"); do
  case $cell in
    fakeram*|fakeregfile*|module|input|output|wire|assign) continue ;;
  esac
  if grep -E "^ *$cell +[^ ]+ *\( *\. *[A-Za-z]" "$netlist" > /dev/null; then
    echo "stubs: cell $cell has connections and no model"
    status=1
  else
    echo "module $cell; endmodule" >> "$output"
  fi
done
rm -f "$output.defined" "$output.used"
exit $status
