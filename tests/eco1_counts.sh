#!/bin/bash
# usage: tests/eco1_counts.sh OUT [CASE.patch]
set -u
cd "$(dirname "$0")/.."

out=$1
case_patch=${2:-}
source=build/eco1/src/rtl
if [ ! -f "$source/qse_recon_counts.v" ]; then
  echo "eco1-counts: FAIL, $source/qse_recon_counts.v is missing (make eco1-src)"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$source/qse_recon_counts.v" "$source/qse_clock_gate.v" "$out/rtl/"
if [ -n "$case_patch" ]; then
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$out" < "$case_patch" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "eco1-counts: FAIL, $case_patch does not apply"
    exit 1
  fi
fi

tools/sim_unit.sh "$out" eco1_counts_tb "$out/rtl/qse_recon_counts.v" "$out/rtl/qse_clock_gate.v" tb/cells/*.v \
  tests/eco1_counts_tb.sv
status=$?
grep -E "^(COUNTS|cycle|[a-z ]+:)" "$out/run.log" | head -n 12
if [ $status -ne 0 ] || [ "$(grep -E '^COUNTS' "$out/run.log" | tail -n 1)" != "COUNTS PASS" ]; then
  echo "eco1-counts: FAIL (exit $status)"
  exit 1
fi
echo "eco1-counts: pass"
