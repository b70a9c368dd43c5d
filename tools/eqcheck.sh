#!/bin/bash
# tools/eqcheck.sh WORK_DIR TOP RTL_FILELIST NETLIST STAGES
# Proves a laid-out netlist equal to the RTL with scan held off. eqcheck refuses links and inputs in its
# working folder, so it runs in the real folder with its inputs one level below.
set -euo pipefail
work=$(realpath -m "$1")
top=$2
files=$(cat "$3")
netlist=$4
stages=$5
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT; do
  libs+=("$platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for memory in fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28; do
  libs+=("$platform/$memory.lib")
done

rm -rf "$work"
mkdir -p "$work/in"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$(realpath "$lib")"); done

# reference without the scan outputs, which the RTL ties low
$SYNTH ref --threads "$THREADS" --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files

# the netlist likewise
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' "$netlist" > "$work/in/net.v"
cp -rL "$stages" "$work/in/st"

quoted=$(printf "'%s', " "${libs[@]/#/}" | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$THREADS|g" -e "s|@LIBS@|$quoted|" "$(dirname "$0")/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
$EQUIV --config job.yaml
