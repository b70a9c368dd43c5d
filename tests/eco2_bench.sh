#!/bin/bash
# usage: [CASE=CASE.patch] [BUILD_DIR=DIR] tests/eco2_bench.sh [--no-build] ["+test=NAME +seed=N" ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/eco2/bench}
period_ns=${PERIOD_NS:-1.0}
source=build/eco2/src
build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi
if [ ! -f build/eco2/design.json ] || ! grep -q quote_hold "$source/rtl/qse_ring_master.v" 2>/dev/null; then
  echo "eco2-bench: no patched copy in $source (make eco2-src)"
  echo "0 passed, 1 failed"
  exit 1
fi

# the runs that sign-off takes from the copy's design.json, then the hold tests alone and from a random start
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("build/eco2/design.json"))["bench"]["plusargs"]))')
runs+=(
  "+test=hold +seed=2"
  "+test=hold +seed=3 +verilator+rand+reset+2 +verilator+seed+9"
  "+test=core_reset +hold +verilator+rand+reset+2 +verilator+seed+6"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build_dir/logs"
case_patch=${CASE:-}
if [ -n "$case_patch" ]; then
  rm -rf "$build_dir/src"
  cp -r "$source" "$build_dir/src"
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$build_dir/src" < "$case_patch" > "$build_dir/logs/patch.log" 2>&1; then
    cat "$build_dir/logs/patch.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  source=$build_dir/src
fi
if [ $build -eq 1 ]; then
  echo "building in $build_dir/verilator"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module qse_tb -Mdir "$build_dir/verilator" -o qse_tb \
    "$source"/rtl/*.v models/*.v tb/cells/*.v "$source"/tb/qse_model.sv "$source"/tb/qse_scoreboard.sv \
    "$source"/tb/qse_ring.sv "$source"/tb/qse_ready_check.sv "$source"/tb/qse_bench.sv "$source"/tb/qse_tb.sv \
    > "$build_dir/logs/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$build_dir/verilator/qse_tb" ]; then
    grep -m 20 "%Error" "$build_dir/logs/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/+//g')
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/verilator/qse_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-60s %-4s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -E "^(FIGURE|NOTE|BENCH FAIL|hold:)" "$log" | sed 's/^/    /' | cut -c1-220
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
