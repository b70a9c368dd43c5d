#!/bin/bash
# usage: tools/xprop.sh BUILD_DIR [RTL_DIR]
set -u
cd "$(dirname "$0")/.."

build_dir=$1
rtl_dir=${2:-rtl}
mkdir -p "$build_dir"
log=$build_dir/xprop.log

if ! ls "$rtl_dir"/*.v > /dev/null 2>&1 || [ ! -f tests/xprop_tb.sv ]; then
  echo "xprop: FAIL, no RTL in $rtl_dir or no tests/xprop_tb.sv"
  exit 1
fi

# four states from an unknown start: every register and memory begins as x
timeout 600 poppy sim --threads 2 --build-threads 4 --cache "$build_dir/poppy" --timescale 1ns/1ps --seed 1 \
  --top xprop_tb "$rtl_dir"/*.v models/*.v tb/cells/*.v tests/xprop_tb.sv > "$log" 2>&1
status=$?

grep -E '^XPROP' "$log" | head -12
if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$log" && ! grep -q '^XPROP FAIL' "$log"; then
  echo "xprop: PASS (simulator exit $status, log $log)"
  exit 0
fi
tail -n 3 "$log"
echo "xprop: FAIL (simulator exit $status, log $log)"
exit 1
