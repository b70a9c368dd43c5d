#!/bin/bash
# usage: [CASE=CASE.patch] tests/eco2_twin.sh OUT [+seed=N] [+episodes=N]
set -u
cd "$(dirname "$0")/.."

out=$1
shift
source=build/eco2/src
if ! grep -q quote_hold "$source/rtl/qse_ring_master.v" 2>/dev/null; then
  echo "eco2-twin: FAIL, $source/rtl has no quote hold (make eco2-src)"
  exit 1
fi

mkdir -p "$out"
case_patch=${CASE:-}
if [ -n "$case_patch" ]; then
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "$source"/rtl/*.v "$out/rtl/"
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$out" < "$case_patch" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "eco2-twin: FAIL, $case_patch does not apply"
    exit 1
  fi
  source=$out
fi
if ! BUILD_DIR="$out" SOURCE="$source" TOP=eco2_twin_tb BENCH=tests/eco2_twin_tb.sv tests/run_bench.sh --build-only; then
  echo "eco2-twin: FAIL, the bench did not build"
  exit 1
fi

timeout 600 "$out/verilator/eco2_twin_tb" "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^TWIN" "$out/run.log"
if [ $status -ne 0 ] || [ "$(grep -E '^TWIN (PASS|FAIL)$' "$out/run.log" | tail -n 1)" != "TWIN PASS" ] || grep -q "^TWIN FAIL" "$out/run.log"; then
  echo "eco2-twin: FAIL (exit $status)"
  exit 1
fi
echo "eco2-twin: pass"
