#!/bin/bash
# usage: [RANDOM_START=SEED] tools/sim_bench.sh ["+test=NAME +seed=N" ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/bench}
period_ns=${PERIOD_NS:-1.0}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=smoke")
fi

start_state=()
label=four_state
if [ -n "${RANDOM_START:-}" ]; then
  start_state=(--two-state="random:$RANDOM_START" --two-state-module qse_top)
  label="random_start_$RANDOM_START"
fi

passed=0
failed=0
mkdir -p "$build_dir/logs" "$build_dir/poppy"
for run in "${runs[@]}"; do
  name="poppy,$label,$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 1800 poppy sim --threads 4 --build-threads 4 --cache "$build_dir/poppy" --timescale 1ns/1ps \
    "${start_state[@]}" --top qse_tb rtl/*.v models/*.v tb/cells/*.v -f tests/bench_files.f tb/qse_tb.sv \
    $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(poppy|- )' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-60s %-4s %7.1f s\n' "$name" "$verdict" "$seconds"
  grep -E "^(FIGURE|NOTE|BENCH FAIL)" "$log" | sed 's/^/    /' | cut -c1-220
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
