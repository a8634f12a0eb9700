#!/bin/bash
# The elements' single-cycle accumulate loops in a tile's final netlist, timed at SS with the level's parasitics and
# constraints. scripts/accumulate_loop.sh LAYOUT_FOLDER SDC OUT; ACCUMULATE_SPEF replaces the layout's final.spef
# (sign-off's SS extraction, for one) and ACCUMULATE_NETLIST its final.v.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
layout=${1:?layout folder}
sdc=${2:?constraints}
folder=${3:?output folder}
netlist=${ACCUMULATE_NETLIST:-$layout/final.v}
spef=${ACCUMULATE_SPEF:-$layout/final.spef}
name="accumulate loop $netlist"
mkdir -p "$folder"

ACCUMULATE_NETLIST=$netlist ACCUMULATE_SPEF=$spef ACCUMULATE_SDC=$sdc ACCUMULATE_PACKAGE=rtl/pie_pkg.sv \
  ACCUMULATE_REPORTS=$folder timeout 1800 sta -exit -no_init scripts/accumulate_loop.tcl > "$folder/sta.log" 2>&1
status=$?
grep -E '^(package|FAIL|unannotated)' "$folder/sta.log" | head -12
if [ $status -ne 0 ] || ! grep -q '^accumulate check done' "$folder/sta.log"; then
  echo "FAIL $name: $(grep -m1 -E 'ACCUMULATE ERROR|Error' "$folder/sta.log" || echo "status $status, see $folder/sta.log")"
  exit 1
fi
read -r loops expected broken period paths multicycle < <(sed -nE \
  's/^loops ([0-9]+) of ([0-9]+) broken ([0-9]+) period ([0-9.]+) paths ([0-9]+) multicycle ([0-9]+)$/\1 \2 \3 \4 \5 \6/p' \
  "$folder/sta.log")
read -r unannotated < <(sed -n 's/^unannotated \([0-9]\+\)$/\1/p' "$folder/sta.log")
read -r self self_at < <(sed -n 's/^worst self //p' "$folder/sta.log")
read -r worst worst_at < <(sed -n 's/^worst \([-0-9]\)/\1/p' "$folder/sta.log")
if [ -z "${multicycle:-}" ] || [ -z "${unannotated:-}" ] || [ -z "${worst:-}" ] || [ -z "${self:-}" ]; then
  echo "FAIL $name: the figures could not be read from $folder/sta.log"
  exit 1
fi
failed=0
warning=$(grep -m1 -F "$spef line" "$folder/sta.log")
if [ -n "$warning" ]; then
  echo "FAIL $name: the parasitics name what the netlist lacks ($warning)"
  failed=1
fi
if [ "$unannotated" != 0 ]; then
  echo "FAIL $name: $unannotated nets without parasitics"
  failed=1
fi
if [ "$broken" != 0 ] || [ "$loops" != "$expected" ]; then
  echo "FAIL $name: $loops of $expected accumulator registers close a one-cycle loop on themselves"
  failed=1
fi
if [ "$multicycle" != 0 ]; then
  echo "FAIL $name: $multicycle paths among the accumulator registers are timed over more than one cycle"
  failed=1
fi
if awk -v slack="$worst" 'BEGIN {exit !(slack < 0)}'; then
  echo "FAIL $name: the loop misses its period of $period ps by $worst ps at $worst_at"
  failed=1
fi
figure="$loops of $expected accumulator registers loop back to themselves, worst slack $worst ps at SS into"\
" $worst_at over $paths paths (a bit's own loop $self ps), period $period ps"
if [ $failed = 1 ]; then
  echo "FAIL $name: $figure"
  exit 1
fi
echo "PASS $name: $figure, every path of one cycle"
