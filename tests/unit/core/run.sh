#!/bin/sh
# Builds and runs the core integration testbench in Verilator, or only writes its source list.
# Usage: [SIZE=1] run.sh [verilator|sources] [seed] [plusargs...]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/core"
simulator=${1:-verilator}
seed=${2:-1}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
size=${SIZE:-2}
build="$root/build/unit_core/$simulator-p$size"
mkdir -p "$build"

package="$root/rtl/pie_pkg.sv"
if [ "$size" != 2 ]; then
  # P = 1 build: a copy of the package with P changed, kept in the build folder
  sed "s/localparam int P = 2;/localparam int P = $size;/" "$package" > "$build/pie_pkg.sv"
  grep -q "localparam int P = $size;" "$build/pie_pkg.sv"
  package="$build/pie_pkg.sv"
fi

sources="$build/sources.f"
echo "$package" > "$sources"
for module in pie_reset_sync pie_sync pie_async_fifo pie_packet pie_coef_port pie_clock_gate pie_element pie_tile \
    pie_bank pie_shuffle pie_loader pie_schedule pie_sequencer pie_top; do
  [ -f "$root/rtl/$module.sv" ] || { echo "FAIL: rtl/$module.sv is missing"; exit 1; }
  echo "$root/rtl/$module.sv" >> "$sources"
done
echo "$here/fakeram_256x64.sv" >> "$sources"
echo "$here/ICGx1_ASAP7_75t_R.sv" >> "$sources"
echo "$here/pie_core_tb.sv" >> "$sources"

case "$simulator" in
  verilator)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build/obj" --top-module pie_core_tb -o pie_core_tb -f "$sources" > "$build/build.log" 2>&1 || {
      tail -30 "$build/build.log"
      echo "FAIL: core testbench did not build"
      exit 1
    }
    "$build/obj/pie_core_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@"
    ;;
  sources)
    echo "$sources"
    ;;
  *)
    echo "FAIL: unknown simulator $simulator"
    exit 1
    ;;
esac
