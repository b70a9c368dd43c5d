#!/bin/bash
# usage: scripts/scan_shift.sh WORK_DIR MODULE NETLIST [BLOCK_MODULE BLOCK_NETLIST BLOCK_LEVEL.json]
set -u
cd "$(dirname "$0")/.."

work=$1
module=$2
netlist=$3
block_module=${4:-}
block_netlist=${5:-}
block_level=${6:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

fail() {
  echo "scan $module: FAIL, $1"
  exit 1
}

for file in "$netlist" $block_netlist $block_level; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "scan $module: $netlist${block_netlist:+ with $block_module from $block_netlist}"

# chains as the netlist stitches them
blocks=()
[ -n "$block_module" ] && blocks=(--block "$block_module=$block_level")
python3 scripts/scan_chains.py trace "$work/$module.json" "$netlist" --top "$module" "${blocks[@]}" \
  || fail "the chains do not trace through $netlist"

# cell models from the kit's typical Liberty, with the clock gates, which Liberty describes by a table alone
cells=$work/cells.v
if [ ! -s "$cells" ]; then
  reads=""
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
      reads="$reads read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group;"
    done
  done
  yosys -q -p "$reads write_verilog -noattr $cells.part" > "$work/cells.log" 2>&1 && mv "$cells.part" "$cells" \
    || fail "no cell models (see $work/cells.log)"
fi
python3 scripts/scan_chains.py gates "$work/gates.v" "$netlist" $block_netlist

bench=$work/${module}_bench.sv
longest=$(python3 scripts/scan_chains.py bench "$work/$module.json" "$netlist" "$bench") || fail "no bench"
cycles=$((longest + 1024))

# A block is built once for all its copies, as a hierarchical block, which more than halves the top's build.
sources=("$cells" "$work/gates.v" models/*.v)
hierarchy=()
if [ -n "$block_module" ]; then
  python3 - "$block_netlist" "$block_module" "$work/$block_module.v" <<'PYTHON' || fail "no copy of $block_netlist"
import re
import sys
source, module, target = sys.argv[1:4]
text = open(source).read()
match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\);", text, flags=re.S)
open(target, "w").write(text[:match.end()] + " /*verilator hier_block*/" + text[match.end():])
PYTHON
  sources+=("$work/$block_module.v")
  hierarchy=(--hierarchical)
fi
sources+=("$netlist" "$bench")

# built only when the netlists, the bench or the models changed
build=$work/${module}_obj
digest=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
if [ ! -x "$build/scan_bench" ] || [ "$(cat "$build/digest" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$build"
  echo "scan $module: building $netlist"
  verilator --binary --timing -j 4 "${hierarchy[@]}" --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module scan_bench -Mdir "$build" -o scan_bench \
    "${sources[@]}" > "$work/${module}_build.log" 2>&1
  [ -x "$build/scan_bench" ] || { grep -m 10 '%Error' "$work/${module}_build.log"; fail "the netlist did not build"; }
  echo "$digest" > "$build/digest"
fi

# scan_en and test_mode held at 1, every flop starting from a random value
timeout 1200 "$build/scan_bench" +cycles=$cycles +out="$work/${module}_shift.txt" +seed=7 \
  +verilator+rand+reset+2 +verilator+seed+7 > "$work/${module}_run.log" 2>&1 \
  || { tail -n 5 "$work/${module}_run.log"; fail "the simulation stopped"; }
python3 scripts/scan_chains.py judge "$work/$module.json" "$work/${module}_shift.txt"
