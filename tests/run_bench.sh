#!/usr/bin/env bash
# Builds the pie_top testbench and runs every entry of its run list
#   tests/run_bench.sh [--sim verilator|four-state] [--only NAME] [--period NS]
# RTL_FILES, when set, replaces the RTL files after the package (for a stand-in of pie_top).
set -euo pipefail
cd "$(dirname "$0")/.."

sim=verilator
only=""
no_build=""
period=0.88889
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --no-build) no_build=1; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

runs=(
  "+test=workload"
  "+test=model"
  "+test=warm"
  "+test=stall +seed=1"
  "+test=config_words"
  "+test=config_change"
  "+test=framing"
  "+test=core_reset"
  "+test=fab_reset"
  "+test=reset_sweep"
  "+test=random +seed=2"
  "+test=random +seed=3 +resets"
)

# file list: package, the rest of the RTL, cell models, bench
build=build/bench/$sim
mkdir -p "$build"
list=$build/files.f
{
  echo rtl/pie_pkg.sv
  if [ -n "${RTL_FILES:-}" ]; then
    for file in $RTL_FILES; do echo "$file"; done
  else
    for file in rtl/*.sv; do [ "$file" != rtl/pie_pkg.sv ] && echo "$file"; done
  fi
  echo tb/fakeram_256x64.sv
  echo tb/ICGx1_ASAP7_75t_R.sv
  for file in tb/*.sv; do
    case "$file" in tb/fakeram_256x64.sv|tb/ICGx1_ASAP7_75t_R.sv) ;; *) echo "$file" ;; esac
  done
} > "$list"

if [ "$sim" = verilator ] && [ -z "${no_build:-}" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pie_tb \
    -j 4 --build-jobs 4 -Mdir "$build/obj" -f "$list" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }
fi

failed=0
count=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "$only" ] && [[ "$entry" != *"test=$only"* ]]; then
    continue
  fi
  count=$((count + 1))
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$sim" = verilator ]; then
    "$build/obj/Vpie_tb" $entry +period_ns=$period > "$log" 2>&1 || true
  else
    tools/simulator.sh pie_tb "$list" $entry +period_ns=$period > "$log" 2>&1 || true
  fi
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  figure=$(grep -h '^FIGURE' "$log" || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
    printf '%-24s pass  %6.2f s  %s\n' "$name" "$seconds" "$figure"
  else
    printf '%-24s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'ERROR\|Error' "$log" | sed 's/^/    /'
    failed=1
  fi
done
if [ $count -eq 0 ]; then
  echo "no run matches $only"
  exit 1
fi
printf 'total %.2f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
exit $failed
