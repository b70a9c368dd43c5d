#!/bin/bash
# usage: BUILD_DIR=DIR tests/bench_probes.sh [--case PATCH] ["+test=NAME +seed=N" ...]
# --case: the patched RTL must be refused by the probes
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/bench_probes}
patch_name=
if [ "${1:-}" = "--case" ]; then
  patch_name=$2
  shift 2
fi
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=smoke" "+test=preempt" "+test=core_reset" "+test=workload")
fi
if [ -n "$patch_name" ] && [ $# -eq 0 ]; then
  runs=("+test=smoke")
fi

# the bench's own file list with the probes ahead of the bench
probe_files=(tb/qse_probe.sv tb/qse_probe_check.sv)
for file in "${probe_files[@]}" tests/bench_files.f; do
  if [ ! -f "$file" ]; then
    echo "bench_probes: FAIL, $file missing"
    exit 1
  fi
done
bench_files=()
while read -r file; do
  [ -z "$file" ] && continue
  [ "$file" = tb/qse_bench.sv ] && bench_files+=("${probe_files[@]}")
  bench_files+=("$file")
done < tests/bench_files.f

rtl_dir=rtl
label=probes
if [ -n "$patch_name" ]; then
  label="probes_$(basename "$patch_name" .patch)"
  rtl_dir="$build_dir/$label/rtl"
  rm -rf "$build_dir/$label/rtl"
  mkdir -p "$build_dir/$label"
  cp -r rtl "$build_dir/$label/"
  if ! patch -s -p1 -d "$build_dir/$label" < "$patch_name"; then
    echo "bench_probes: FAIL, $patch_name does not apply"
    exit 1
  fi
fi

mkdir -p "$build_dir/logs"
rm -f "$build_dir/logs/$label",*.log
model_dir="$build_dir/$label/verilator"
mkdir -p "$model_dir"
verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module qse_tb +define+QSE_PROBES -Mdir "$model_dir" -o qse_tb \
  "$rtl_dir"/*.v models/*.v tb/cells/*.v "${bench_files[@]}" tb/qse_tb.sv \
  > "$build_dir/logs/build_$label.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$model_dir/qse_tb" ]; then
  grep -m 20 "%Error" "$build_dir/logs/build_$label.log"
  echo "bench_probes: FAIL, the bench with probes did not build"
  exit 1
fi

passed=0
failed=0
broken=0
for run in "${runs[@]}"; do
  name="$label,$(echo "$run" | sed 's/^+//; s/ +/,/g; s/+//g')"
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$model_dir/qse_tb" $run +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  checked=$(grep -c '^probes: [0-9]* lane cycles checked' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$checked" -eq 1 ]; then
    verdict=pass
  elif [ $status -le 1 ] && grep -q "BENCH FAIL" "$log"; then
    verdict=FAIL
  else
    # a crash, a time-out or a run that never reached the probe summary is no verdict
    verdict=BROKEN
  fi
  case $verdict in
    pass) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
  printf '%-60s %-6s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -E "^(probes:|FIGURE|BENCH FAIL)" "$log" | sed 's/^/    /' | cut -c1-220
done

if [ -n "$patch_name" ]; then
  # every run must fail on a bench verdict, and at least one on a probe finding
  if [ $passed -eq 0 ] && [ $broken -eq 0 ] \
     && grep -q "^BENCH FAIL cycle [0-9]* lane [0-9]*:" "$build_dir"/logs/"$label",*.log; then
    echo "bench_probes: $patch_name refused as expected"
    exit 0
  fi
  echo "bench_probes: FAIL, $patch_name was not refused by the probes"
  exit 1
fi
echo "$passed passed, $((failed + broken)) failed"
[ $((failed + broken)) -eq 0 ]
