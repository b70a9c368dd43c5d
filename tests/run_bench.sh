#!/bin/bash
# usage: [SOURCE=DIR] [TOP=MODULE BENCH="FILE ..."] [ECHO_PATTERN=REGEX] tests/run_bench.sh [--no-build | --build-only]
#        ["+test=NAME +seed=N" ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/bench}
period_ns=${PERIOD_NS:-1.0}
build=1
build_only=0
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
elif [ "${1:-}" = "--build-only" ]; then
  build_only=1
  shift
fi

runs=(
  "+test=smoke"
  "+test=r1_busy"
  "+test=small_class"
  "+test=preempt"
  "+test=priority_overflow"
  "+test=lane_burst"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=refuse"
  "+test=ring_access"
  "+test=random +seed=1"
  "+test=workload"
)
# random start state of every variable
extra=(
  "+test=smoke +verilator+rand+reset+2 +verilator+seed+5"
  "+test=core_reset +verilator+rand+reset+2 +verilator+seed+6"
  "+test=ring_reset +verilator+rand+reset+2 +verilator+seed+7"
)
other_simulator=1
if [ $# -gt 0 ]; then
  runs=("$@")
  extra=()
  other_simulator=0
fi

# rtl/ and tb/ come from SOURCE when it is set (a patched copy), models and cells from the checkout. The other
# simulator's runs always take the checkout, so give a run list with SOURCE.
source=${SOURCE:+$SOURCE/}
top=${TOP:-qse_tb}
bench=${BENCH:-$(sed "s|^|$source|" tests/bench_files.f) ${source}tb/qse_tb.sv}

mkdir -p "$build_dir/logs"
if [ $build -eq 1 ]; then
  echo "building in $build_dir/verilator"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$build_dir/verilator" -o "$top" \
    "$source"rtl/*.v models/*.v tb/cells/*.v $bench \
    > "$build_dir/logs/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$build_dir/verilator/$top" ]; then
    grep -m 20 "%Error" "$build_dir/logs/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
if [ $build_only -eq 1 ]; then
  exit 0
fi

echo_pattern=${ECHO_PATTERN:-^(FIGURE|NOTE|BENCH FAIL)}

passed=0
failed=0
total_seconds=0
for run in "${runs[@]}" "${extra[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/+//g')
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/verilator/$top" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-60s %-4s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -E "$echo_pattern" "$log" | sed 's/^/    /' | cut -c1-220
done
printf 'all runs %.1f s\n' "$total_seconds"

# four-state smoke, and a reset run from a random start, in the other simulator
if [ $other_simulator -eq 1 ]; then
  for start in "" 11; do
    summary=$(RANDOM_START=$start BUILD_DIR="$build_dir" tools/sim_bench.sh "+test=smoke" "+test=core_reset" | tee /dev/stderr | tail -n 1)
    passed=$((passed + $(echo "$summary" | awk '{print $1}')))
    failed=$((failed + $(echo "$summary" | awk '{print $3}')))
  done
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
