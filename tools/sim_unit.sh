#!/bin/bash
# usage: tools/sim_unit.sh OUT_DIR TOP FILE...
# A small testbench of its own in four states; its log is OUT_DIR/run.log.
set -u
cd "$(dirname "$0")/.."

out=$1
top=$2
shift 2
mkdir -p "$out"
timeout 300 poppy sim --threads 2 --build-threads 2 --cache "$out/poppy" --timescale 1ns/1ps --seed 1 \
  --top "$top" "$@" > "$out/run.log" 2>&1
