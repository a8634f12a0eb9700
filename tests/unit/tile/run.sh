#!/bin/sh
# Builds and runs the pie_tile unit testbench in Verilator. Usage: run.sh [P], P = 2 (package) or 1.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
size=${1:-2}
case "$size" in
  1|2) ;;
  *) echo "FAIL: P must be 1 or 2"; exit 1 ;;
esac
build="$root/build/unit_tile/p$size"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

mkdir -p "$build"
package="$root/rtl/pie_pkg.sv"
if [ "$size" != 2 ]; then
  # P = 1 build: a copy of the package with P changed, kept in the build folder
  sed "s/localparam int P = 2;/localparam int P = $size;/" "$package" > "$build/pie_pkg.sv"
  grep -q "localparam int P = $size;" "$build/pie_pkg.sv" || { echo "FAIL: could not set P in the package copy"; exit 1; }
  package="$build/pie_pkg.sv"
fi

# The model's loops stay rolled: unrolled and inlined they make a C++ build of minutes.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --unroll-count 1 \
  --Mdir "$build/obj" --top-module pie_tile_unit_tb -o pie_tile_unit_tb \
  "$package" "$root/rtl/pie_clock_gate.sv" "$root/rtl/pie_element.sv" "$root/rtl/pie_tile.sv" \
  "$root/tests/unit/tile/pie_tile_unit_tb.sv" -v "$cells" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL: pie_tile unit testbench did not build"
  exit 1
}
"$build/obj/pie_tile_unit_tb"
