#!/bin/bash
# Shifts a pattern through every scan chain of a stitched netlist in poppy, with scan_en held at 1. Every scan flop of
# the netlist but the spares must be on a chain, and no spare flop.
# tools/scan_shift.sh NETLIST FOLDER
set -u
netlist=$1
folder=$2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
name="scan shift $netlist"

mkdir -p "$folder"
python3 scripts/scan_chains.py "$netlist" "$folder" > "$folder/trace.log" 2>&1
status=$?
cat "$folder/trace.log"
flops=$(sed -n 's/^scan flops: //p' "$folder/trace.log")
if [ $status -ne 0 ] || ! grep -q '^scan trace:' "$folder/trace.log" || [ -z "$flops" ]; then
  reason=$(sed -n 's/^FAIL scan trace: //p' "$folder/trace.log" | head -1)
  echo "FAIL $name: ${reason:-the chains could not be traced}"
  exit 1
fi

models=()
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  if [ ! -r "$cells/$file" ]; then
    echo "FAIL $name: no cell model $cells/$file"
    exit 1
  fi
  models+=("$cells/$file")
done
extra=()
if [ -f "$folder/stub_tile.sv" ]; then
  extra=(tb/fakeram_256x64.sv "$folder/stub_tile.sv")
fi

timeout 1200 poppy sim "${models[@]}" "${extra[@]}" "$folder/netlist.v" "$folder/scan_tb.sv" \
  --top scan_tb --seed 1 -nospecify --threads 4 > "$folder/sim.log" 2>&1
status=$?
result=$(grep -o 'scan shift: .*' "$folder/sim.log" | tail -1)
grep -E '^chain [0-9]+ bit' "$folder/sim.log" | head -5
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$folder/sim.log"
  echo "FAIL $name: the simulation ended with status $status and no result"
  exit 1
fi
read -r compared total mismatches < <(echo "$result" | sed -E 's/scan shift: ([0-9]+) bits compared of ([0-9]+), ([0-9]+) mismatches/\1 \2 \3/')
chains=$(grep -c '^chain ' "$folder/trace.log")
if [ "$compared" != "$total" ] || [ "$mismatches" != 0 ]; then
  echo "FAIL $name: $mismatches mismatches in $compared of $total bits over $chains chains"
  exit 1
fi
echo "PASS $name: $chains chains, $compared bits shifted through unchanged; scan flops: $flops"
