#!/bin/bash
# Flat timing of both levels in OpenSTA: setup and hold at the slow and fast corners in both modes, and the shuffle paths.
# scripts/flat_timing.sh [--dry]; --dry times the placed netlists without parasitics and is never signed off.
# FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF_<SS|FF> and FLAT_TILE_SPEF_<SS|FF> override the inputs.
# FLAT_TOP names the top's build folder and sign-off run: pie_top, or pie_top_eco1 for the ECO's layout.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top=${FLAT_TOP:-pie_top}
folder=build/checks/flat
[ "$top" != pie_top ] && folder=build/checks/flat_$top
dry=0
[ "${1:-}" = --dry ] && dry=1

if [ $dry = 1 ]; then
  stage=place
  folder=$folder/dry
else
  stage=final
fi
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/flow/$top/$stage.v}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-build/flow/pie_tile/$stage.v}

# sign-off's extraction when it is newer than the layout, else the flow's
parasitics() {
  local level=$1 code=$2
  if [ -s build/signoff/$level/parasitics/$code.spef ] \
     && [ build/signoff/$level/parasitics/$code.spef -nt build/flow/$level/final.def ]; then
    echo build/signoff/$level/parasitics/$code.spef
  else
    echo build/flow/$level/final.spef
  fi
}

mkdir -p "$folder"
runs=()
for mode in func shift; do
  for corner in slow fast; do
    code=$([ $corner = slow ] && echo SS || echo FF)
    top_spef=FLAT_TOP_SPEF_$code
    tile_spef=FLAT_TILE_SPEF_$code
    if [ $dry = 1 ]; then
      export FLAT_TOP_SPEF= FLAT_TILE_SPEF=
    else
      export FLAT_TOP_SPEF=${!top_spef:-$(parasitics $top $code)}
      export FLAT_TILE_SPEF=${!tile_spef:-$(parasitics pie_tile $code)}
    fi
    echo "${mode}_$corner: $FLAT_TOP_NETLIST ${FLAT_TOP_SPEF:-(no parasitics)}, $FLAT_TILE_NETLIST ${FLAT_TILE_SPEF:-(no parasitics)}"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$folder/${mode}_$corner \
      timeout 3600 sta -exit -no_init scripts/flat_timing.tcl > "$folder/${mode}_$corner.log" 2>&1 &
    runs+=("${mode}_$corner")
  done
done
wait

failed=0
worst_setup=none
worst_hold=none
for run in "${runs[@]}"; do
  log=$folder/$run.log
  if ! grep -q '^flat timing done' "$log"; then
    echo "FAIL flat timing $run: $(grep -m1 -E 'FLAT ERROR|Error' "$log" || echo 'no result, see '$log)"
    failed=1
    continue
  fi
  unannotated=$(sed -n 's/^unannotated //p' "$log")
  setup=$(awk '/^setup wns/ {print $3}' "$log")
  hold=$(awk '/^hold wns/ {print $3}' "$log")
  if [ -z "$unannotated" ] || [ -z "$setup" ] || [ -z "$hold" ] || [ "$(grep -c '^shuffle' "$log")" != 4 ]; then
    echo "FAIL flat timing $run: the figures could not be read from $log"
    failed=1
    continue
  fi
  printf '%-12s setup wns %8.1f tns %s  hold wns %8.1f tns %s  unannotated %s (unloaded %s)\n' "$run" "$setup" \
    "$(awk '/^setup wns/ {print $5}' "$log")" "$hold" "$(awk '/^hold wns/ {print $5}' "$log")" "$unannotated" \
    "$(sed -n 's/^unloaded //p' "$log")"
  grep '^shuffle' "$log" | awk -v run="$run" '{printf "%-12s shuffle %-5s %-5s %5d paths, wns %s\n", run, $2, $3, $5, $7 == "none" ? $7 : sprintf("%.1f", $7)}'
  if [ "$unannotated" != 0 ]; then
    echo "FAIL flat timing $run: $unannotated unannotated nets"
    failed=1
  fi
  # The scan enable blocks the shuffle paths while shifting, so only the functional mode must have them.
  shuffle=$(awk -v mode="${run%_*}" '/^shuffle/ && !($7 == "none" && mode == "shift") {print $7}' "$log")
  for value in $setup $hold $shuffle; do
    if [ "$value" = none ] || awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
      echo "FAIL flat timing $run: slack $value ps"
      failed=1
    fi
  done
  worst_setup=$(awk -v a="$worst_setup" -v b="$setup" 'BEGIN {printf "%.1f", (a == "none" || b < a) ? b : a}')
  worst_hold=$(awk -v a="$worst_hold" -v b="$hold" 'BEGIN {printf "%.1f", (a == "none" || b < a) ? b : a}')
done

figure="worst setup $worst_setup ps, worst hold $worst_hold ps"
if [ $dry = 1 ]; then
  echo "FAIL flat timing (dry, placed netlists without parasitics, not signed off): $figure"
  exit 1
fi
if [ $failed = 1 ]; then
  echo "FAIL flat timing: $figure, reports in $folder"
  exit 1
fi
echo "PASS flat timing: $figure over 2 modes and 2 corners"
