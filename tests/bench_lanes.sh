#!/bin/bash
# usage: tests/bench_lanes.sh [LANES ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/bench}
lane_counts=("$@")
if [ ${#lane_counts[@]} -eq 0 ]; then
  lane_counts=(6 7)
fi
runs=("+test=smoke" "+test=refuse")

passed=0
failed=0
mkdir -p "$build_dir/logs"
for lanes in "${lane_counts[@]}"; do
  model_dir="$build_dir/lanes$lanes"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module qse_tb_lanes -GLANES="$lanes" -Mdir "$model_dir" -o qse_tb_lanes \
    rtl/*.v models/*.v tb/cells/*.v -f tests/bench_files.f tests/qse_tb_lanes.sv \
    > "$build_dir/logs/build_lanes$lanes.log" 2>&1
  if [ ! -x "$model_dir/qse_tb_lanes" ]; then
    grep -m 20 "%Error" "$build_dir/logs/build_lanes$lanes.log"
    failed=$((failed + ${#runs[@]}))
    continue
  fi
  for run in "${runs[@]}"; do
    name="lanes$lanes,$(echo "$run" | sed 's/^+//; s/ +/,/g')"
    log="$build_dir/logs/$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$model_dir/qse_tb_lanes" $run +period_ns=1.0 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "$name pass"
    else
      failed=$((failed + 1))
      echo "$name FAIL"
      grep -m 3 -E "MISMATCH|BENCH FAIL" "$log" | cut -c1-220 | sed 's/^/    /'
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
