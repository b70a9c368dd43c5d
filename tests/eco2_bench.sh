#!/bin/bash
# usage: [CASE=CASE.patch] [BUILD_DIR=DIR] tests/eco2_bench.sh [--no-build] ["+test=NAME +seed=N" ...]
set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/eco2/bench}
source=build/eco2/src
options=()
if [ "${1:-}" = "--no-build" ]; then
  options=(--no-build)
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

BUILD_DIR="$build_dir" SOURCE="$source" ECHO_PATTERN="^(FIGURE|NOTE|BENCH FAIL|hold:)" \
  tests/run_bench.sh "${options[@]}" "${runs[@]}"
