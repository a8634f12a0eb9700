#!/bin/bash
# Four-state run of pie_top in poppy after both resets: fails when a control output is X or Z at a clock edge.
# tools/control_known.sh rtl [RTL_FOLDER [NAME]] | netlist [NETLIST [NAME]]; NAME (a speed grade such as 1250) keeps
# the run's folder apart, and CONTROL_OUT moves it.
set -u
view=$1
folder=${CONTROL_OUT:-build/checks/control_$view${3:+_$3}}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

if [ "$view" = rtl ]; then
  rtl=${2:-rtl}
  files=("$rtl/pie_pkg.sv" $(ls "$rtl"/*.sv 2>/dev/null | grep -v '/pie_pkg\.sv$') tb/ICGx1_ASAP7_75t_R.sv)
  name="control outputs known, RTL of $rtl"
else
  netlist=${2:-build/flow/pie_top/synth/pie_top.v}
  name="control outputs known, netlist $netlist"
  if [ ! -s "$netlist" ]; then
    echo "FAIL $name: no netlist"
    exit 1
  fi
  # The kit's models are RVT only, and every flavour of a cell has one function.
  sed -E 's/\b(\w+_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$folder/netlist.v"
  files=(rtl/pie_pkg.sv rtl/pie_clock_gate.sv rtl/pie_element.sv rtl/pie_tile.sv "$folder/netlist.v")
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    files+=("$cells/$file")
  done
fi
files+=(tb/fakeram_256x64.sv scripts/control_known_tb.sv)
for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL $name: no input $file"
    exit 1
  fi
done

timeout 1200 poppy sim "${files[@]}" --top control_known_tb --seed 1 --timescale 1ns/1ps -nospecify --threads 4 \
  > "$folder/sim.log" 2>&1
status=$?
result=$(grep -o 'control outputs: .*' "$folder/sim.log" | tail -1)
grep -E '^(clk|fab_clk) edge' "$folder/sim.log" | head -5
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$folder/sim.log"
  echo "FAIL $name: the simulation ended with status $status and no result"
  exit 1
fi
read -r core fab unknown < <(echo "$result" | sed -E 's/.*: ([0-9]+) clk edges and ([0-9]+) fab_clk edges checked, ([0-9]+) unknown/\1 \2 \3/')
if [ "$unknown" != 0 ] || [ "${core:-0}" -lt 300 ] || [ "${fab:-0}" -lt 100 ]; then
  echo "FAIL $name: $unknown unknown values at $core clk and $fab fab_clk edges"
  exit 1
fi
echo "PASS $name: no unknown at $core clk and $fab fab_clk edges after reset"
