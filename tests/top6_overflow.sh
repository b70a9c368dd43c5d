#!/bin/bash
# usage: BUILD_DIR=DIR [SOURCE=DIR LANES=N] [CASE=FILE] tests/top6_overflow.sh [SEED ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:?set BUILD_DIR to a build folder of your own}
source=${SOURCE:-build/top6/src}
lanes=${LANES:-6}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi

# the locked bench places the classes of priority_overflow for the lane count that it reads from top register 0;
# CASE, a design change, goes on the copy
patches=()
[ -z "${CASE:-}" ] || patches+=("$CASE")

if [ ! -f "$source/tb/qse_bench.sv" ] || [ ! -f "$source/rtl/qse_top.v" ]; then
  echo "top6-overflow: no patched copy in $source (make top6-src)"
  exit 1
fi
if ! grep -q -E "^\s*parameter\s+LANES\s*=\s*$lanes\b" "$source/rtl/qse_top.v"; then
  echo "top6-overflow: the top in $source does not default to $lanes lanes"
  exit 1
fi

# copy and patch
rm -rf "$build_dir/src"
mkdir -p "$build_dir/logs"
cp -r "$source" "$build_dir/src"
for patch in "${patches[@]}"; do
  if [ ! -f "$patch" ]; then
    echo "top6-overflow: $patch is missing"
    exit 1
  fi
  log="$build_dir/logs/patch_$(basename "$patch" .patch).log"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$build_dir/src" < "$patch" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q -E 'FAILED|offset|fuzz' "$log"; then
    cat "$log"
    echo "top6-overflow: $patch does not apply cleanly to $source"
    exit 1
  fi
done

# build
rm -f "$build_dir/verilator/qse_tb"
if ! BUILD_DIR="$build_dir" SOURCE="$build_dir/src" tests/run_bench.sh --build-only > "$build_dir/logs/build.txt" 2>&1 \
    || [ ! -x "$build_dir/verilator/qse_tb" ]; then
  tail -n 20 "$build_dir/logs/build.txt"
  echo "top6-overflow: bench did not build, see $build_dir/logs"
  exit 1
fi

# A pass needs BENCH PASS and a count above 0 from each of the run's two order checks, since the bench
# skips a lane that did not hold the quotes the check waits for.
failed=0
printf '%-6s %-6s %14s %14s\n' seed result fifo_removal behind_passes
for seed in "${seeds[@]}"; do
  log="$build_dir/logs/priority_overflow_seed$seed.log"
  timeout 300 "$build_dir/verilator/qse_tb" +test=priority_overflow +seed="$seed" +period_ns=1.0 > "$log" 2>&1
  status=$?
  result=pass
  messages=()
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    result=FAIL
    messages+=("$(grep -m 1 -E '^BENCH FAIL' "$log" || echo "exit status $status, last line: ${last:-none}")")
  fi
  counts=()
  for part in "FIFO removal" "behind passes"; do
    count=$(grep -m 1 -o -E "^priority_overflow: $part judged in [0-9]+ lanes" "$log" | awk '{print $(NF - 1)}')
    if [ -z "$count" ]; then
      count=missing
      result=FAIL
      messages+=("$part: no count of judged lanes in the log")
    elif [ "$count" -eq 0 ]; then
      result=FAIL
      messages+=("$part: judged in 0 lanes")
    fi
    counts+=("$count")
  done
  [ "$result" = pass ] || failed=$((failed + 1))
  printf '%-6s %-6s %14s %14s\n' "$seed" "$result" "${counts[@]}"
  for message in "${messages[@]}"; do
    echo "seed $seed: $message" | cut -c1-220
  done
done
echo "$((${#seeds[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
