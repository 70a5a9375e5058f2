#!/bin/sh
# Usage: flow/reopen_pins.sh LOG LIST
# Appends the pins that stopped the router on DRT-1231 in LOG to LIST, and fails when LOG names none.
log=$1
list=$2
found=$(grep -o 'DRT-1231\] Pin [^ ]* does not' "$log" | sed 's/^DRT-1231\] Pin //; s/ does not$//')
[ -n "$found" ] || exit 1
echo "$found" >> "$list"
echo "$found" | wc -l
