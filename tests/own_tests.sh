#!/bin/bash
# usage: BUILD_DIR=DIR [SOURCE=DIR] [LANES=N] [CASE="FILE ..."] tests/own_tests.sh [TEST ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:?set BUILD_DIR to a build folder of your own}
lanes=${LANES:-8}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(op3_frame first_in_register pass_gap mon_first_pair pending_one_strike pending_unusable expo_forward)
fi

# the locked bench with the own tests added, on the checkout's RTL or on a patched copy (SOURCE); CASE patches
# the copy's RTL, to show that a test fails on a design without its mend
rm -rf "$build_dir/src"
mkdir -p "$build_dir/logs" "$build_dir/src"
if [ -n "${SOURCE:-}" ]; then
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$build_dir/src/"
else
  cp -r rtl tb "$build_dir/src/"
fi
for patch in tests/own_tests.patch ${CASE:-}; do
  if [ ! -f "$patch" ]; then
    echo "own-tests: $patch is missing"
    exit 1
  fi
  log="$build_dir/logs/patch_$(basename "$patch" .patch).log"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$build_dir/src" < "$patch" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q -E 'FAILED|offset|fuzz' "$log"; then
    cat "$log"
    echo "own-tests: $patch does not apply cleanly"
    exit 1
  fi
done

# eight lanes on the sign-off bench's top, other counts on the lane-count bench
if [ "$lanes" -eq 8 ]; then
  top=qse_tb
  bench="$build_dir/src/tb/qse_tb.sv"
  parameters=()
else
  top=qse_tb_lanes
  bench=tests/qse_tb_lanes.sv
  parameters=(-GLANES="$lanes")
fi
model_dir="$build_dir/verilator"
rm -f "$model_dir/$top"
# shellcheck disable=SC2046
verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module "$top" "${parameters[@]}" -Mdir "$model_dir" -o "$top" +incdir+tests/own \
  "$build_dir"/src/rtl/*.v models/*.v tb/cells/*.v $(sed "s|^|$build_dir/src/|" tests/bench_files.f) "$bench" \
  > "$build_dir/logs/build.log" 2>&1
if [ ! -x "$model_dir/$top" ]; then
  grep -m 20 "%Error" "$build_dir/logs/build.log"
  echo "own-tests: bench did not build, see $build_dir/logs/build.log"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build_dir/logs/$test.log"
  timeout 300 "$model_dir/$top" +test="$test" +period_ns=1.0 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "lanes$lanes,$test pass"
  else
    failed=$((failed + 1))
    echo "lanes$lanes,$test FAIL"
    grep -m 3 -E "^(BENCH FAIL|ERROR|%Error)|MISMATCH" "$log" | cut -c1-220 | sed 's/^/    /'
    [ -n "$(grep -m 1 -E '^(BENCH FAIL|ERROR|%Error)|MISMATCH' "$log")" ] || echo "    exit status $status, last line: ${last:-none}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
