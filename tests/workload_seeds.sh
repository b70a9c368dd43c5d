#!/bin/bash
# usage: BUILD_DIR=DIR [SOURCE=DIR LANES=N] tests/workload_seeds.sh [SEED ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:?set BUILD_DIR to a build folder of your own}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi
figures=(requote_span_cycles fill_to_quote_cycles east_first_quote_cycles)

# SOURCE, a patched copy of rtl/ and tb/, passes on to run_bench.sh. With LANES the lane field of top register 0,
# which the bench prints as FIGURE lanes, must equal it. The bench fails the other fields of register 0 itself.
expected_lanes=${LANES:-}
if [ -n "$expected_lanes" ]; then
  figures=(lanes "${figures[@]}")
fi

mkdir -p "$build_dir/logs"
BUILD_DIR="$build_dir" tests/run_bench.sh "+test=smoke" > "$build_dir/logs/build.txt" 2>&1
if [ ! -x "$build_dir/verilator/qse_tb" ]; then
  echo "bench did not build, see $build_dir/logs"
  exit 1
fi

failed=0
printf '%-6s %-6s' seed result
printf ' %24s' "${figures[@]}"
printf '\n'
for seed in "${seeds[@]}"; do
  log="$build_dir/logs/workload_seed$seed.log"
  timeout 300 "$build_dir/verilator/qse_tb" +test=workload +seed="$seed" +period_ns=1.0 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    result=FAIL
  fi
  values=()
  for figure in "${figures[@]}"; do
    value=$(grep -m 1 "^FIGURE $figure " "$log" | awk '{print $3}')
    if [ -z "$value" ]; then
      value=missing
      result=FAIL
    fi
    values+=("$value")
  done
  message=""
  if [ -n "$expected_lanes" ] && [ "${values[0]}" != missing ] && [ "${values[0]}" != "$expected_lanes" ]; then
    result=FAIL
    message="seed $seed: top register 0 gives ${values[0]} lanes, expected $expected_lanes"
  fi
  [ "$result" = pass ] || failed=$((failed + 1))
  printf '%-6s %-6s' "$seed" "$result"
  printf ' %24s' "${values[@]}"
  printf '\n'
  [ -z "$message" ] || echo "$message"
done
echo "$((${#seeds[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
