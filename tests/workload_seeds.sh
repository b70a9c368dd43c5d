#!/bin/bash
# usage: BUILD_DIR=DIR tests/workload_seeds.sh [SEED ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:?set BUILD_DIR to a build folder of your own}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi
figures=(requote_span_cycles fill_to_quote_cycles east_first_quote_cycles)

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
  [ "$result" = pass ] || failed=$((failed + 1))
  printf '%-6s %-6s' "$seed" "$result"
  printf ' %24s' "${values[@]}"
  printf '\n'
done
echo "$((${#seeds[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
