#!/bin/bash
# Clock edges from a bank request register to the element operand registers of pie_top's RTL, run in poppy and held
# to the plan's limit of 5 edges.
# tools/fetch_latency.sh [RTL_FOLDER [NAME]]; NAME keeps the run's folder apart, and FETCH_OUT moves it. FETCH_LIMIT is
# for tests only and may only tighten the limit.
set -u
rtl=${1:-rtl}
folder=${FETCH_OUT:-build/checks/fetch${2:+_$2}}
limit=5
name="fetch latency, RTL of $rtl"
mkdir -p "$folder"

if [ -n "${FETCH_LIMIT:-}" ]; then
  if ! [[ "$FETCH_LIMIT" =~ ^[0-9]+$ ]] || [ "$FETCH_LIMIT" -gt $limit ]; then
    echo "FAIL $name: FETCH_LIMIT=$FETCH_LIMIT may only tighten the limit of $limit edges"
    exit 1
  fi
  limit=$FETCH_LIMIT
fi

files=("$rtl/pie_pkg.sv")
for module in pie_sync pie_reset_sync pie_async_fifo pie_packet pie_coef_port pie_loader pie_schedule \
              pie_sequencer pie_shuffle pie_bank pie_clock_gate pie_element pie_tile pie_top; do
  files+=("$rtl/$module.sv")
done
files+=(tb/ICGx1_ASAP7_75t_R.sv tb/fakeram_256x64.sv tests/unit/fetch/pie_fetch_tb.sv)
for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL $name: no input $file"
    exit 1
  fi
done

timeout 600 poppy sim "${files[@]}" --top pie_fetch_tb --seed 1 --timescale 1ns/1ps --threads 4 > "$folder/sim.log" 2>&1
status=$?
grep -E '^fetch bank' "$folder/sim.log" | head -8
result=$(grep -E '^fetch latency: [0-9]+ edges at most over [0-9]+ paths, [0-9]+ without arrival$' "$folder/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$folder/sim.log"
  echo "FAIL $name: the simulation ended with status $status and no result"
  exit 1
fi
read -r edges paths missing < <(echo "$result" | sed -E 's/.*: ([0-9]+) edges at most over ([0-9]+) paths, ([0-9]+) without.*/\1 \2 \3/')

# every bank into every element of every tile: 8 x 8 x 2
if [ "$missing" != 0 ] || [ "$paths" != 128 ]; then
  echo "FAIL $name: $paths of 128 paths measured, $missing without arrival"
  exit 1
fi
if [ "$edges" -gt "$limit" ]; then
  echo "FAIL $name: $edges edges from the bank request register to the element operand register, over $limit"
  exit 1
fi
echo "PASS $name: $edges edges from the bank request register to the element operand register over $paths paths" \
  "(limit $limit)"
