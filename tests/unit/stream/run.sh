#!/bin/sh
# Lints the stream-side RTL and runs its unit testbenches in Verilator. Usage: run.sh [--wrong] [fifo packet coef]
#
# --wrong runs every testbench with a deliberately wrong expectation, and passes only if each of them fails.
# With SIMULATOR_RUN set to a command that takes a top name and a file list, every testbench also runs in the
# simulator (tools/ says how).
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_stream"
wrong=0
if [ "${1:-}" = "--wrong" ]; then
  wrong=1
  shift
fi
benches=${*:-fifo packet coef}
status=0
mkdir -p "$build"

# lint, every module at its own top, with the bench's model of the clock gate cell
sources="$root/rtl/pie_pkg.sv $root/rtl/pie_sync.sv $root/rtl/pie_reset_sync.sv $root/rtl/pie_async_fifo.sv
         $root/rtl/pie_packet.sv $root/rtl/pie_clock_gate.sv $root/rtl/pie_coef_port.sv
         $root/tb/ICGx1_ASAP7_75t_R.sv"
for module in pie_sync pie_reset_sync pie_async_fifo pie_packet pie_coef_port; do
  if verilator --lint-only -Wall "$root/tests/unit/stream/lint.vlt" $sources --top-module "$module" \
    > "$build/lint_$module.log" 2>&1; then
    echo "PASS: lint $module"
  else
    grep '%' "$build/lint_$module.log" | head -20
    echo "FAIL: lint $module"
    status=1
  fi
done

for bench in $benches; do
  case $bench in
    fifo)
      top=pie_async_fifo_tb
      files="rtl/pie_sync.sv rtl/pie_async_fifo.sv tests/unit/stream/pie_async_fifo_tb.sv"
      ;;
    packet)
      top=pie_packet_tb
      files="rtl/pie_pkg.sv rtl/pie_sync.sv rtl/pie_reset_sync.sv rtl/pie_async_fifo.sv rtl/pie_packet.sv
             tests/unit/stream/pie_packet_tb.sv"
      ;;
    coef)
      top=pie_coef_port_tb
      files="rtl/pie_pkg.sv rtl/pie_clock_gate.sv rtl/pie_coef_port.sv tb/ICGx1_ASAP7_75t_R.sv
             tests/unit/stream/pie_coef_port_tb.sv"
      ;;
    *)
      echo "FAIL: no testbench called $bench"
      exit 1
      ;;
  esac

  folder="$build/$bench"
  mkdir -p "$folder"
  list="$folder/files.f"
  : > "$list"
  for file in $files; do
    echo "$root/$file" >> "$list"
  done

  plusargs=""
  log="$folder/run.log"
  if [ $wrong = 1 ]; then
    plusargs="+wrong_expectation"
    log="$folder/run_wrong.log"
  fi

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$folder/obj" \
    --top-module "$top" -o "$top" -f "$list" > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "FAIL: $top did not build"
    status=1
    continue
  fi

  if "$folder/obj/$top" $plusargs > "$log" 2>&1; then
    result=0
  else
    result=1
  fi
  grep -E '^(PASS|FAIL|ERROR)' "$log" | head -5
  if [ $wrong = 1 ]; then
    if [ $result = 0 ]; then
      echo "FAIL: $top passed with a wrong expectation"
      status=1
    else
      echo "PASS: $top fails with a wrong expectation"
    fi
  elif [ $result != 0 ]; then
    status=1
  fi

  if [ -n "${SIMULATOR_RUN:-}" ] && [ $wrong = 0 ]; then
    if ! $SIMULATOR_RUN "$top" "$list" > "$folder/simulator.log" 2>&1; then
      tail -5 "$folder/simulator.log"
      echo "FAIL: $top in the simulator"
      status=1
    else
      grep -E '^(PASS|FAIL)' "$folder/simulator.log" | sed 's/$/ (simulator)/'
    fi
  fi
done

exit $status
