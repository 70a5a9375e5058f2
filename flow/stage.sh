#!/bin/sh
# Usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the stored hash of the inputs' content still matches.
set -e
name=$1
output=$2
shift 2
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

mkdir -p "$BUILD_DIR"
stamp="$BUILD_DIR/$name.hash"
log="$BUILD_DIR/$name.log"
hash=$(sha256sum $inputs | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "$name: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: failed"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
