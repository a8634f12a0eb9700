#!/bin/bash
# Edges of the top nets into and over the tiles on a top's final layout: both modes at the slow, typical and fast corners.
# EDGE_TOP names the top's build folder (pie_top, or a speed grade's such as pie_top_1250), and EDGE_TILE the tile's
# (pie_tile, or a speed grade's such as pie_tile_1250). EDGE_BUILD (build/flow), EDGE_SIGNOFF (the sign-off run beside
# the build root), EDGE_CONSTRAINTS (constraints) and EDGE_OUT (build/checks/edge*) move the folders, and
# EDGE_SDC_<FUNC|SHIFT> and EDGE_TILE_SDC_<FUNC|SHIFT> name the top's and the tile's constraints of each mode
# (pie_top_MODE.sdc and pie_tile_MODE.sdc in EDGE_CONSTRAINTS). EDGE_JOBS (6) caps the runs that go side by side.
# EDGE_LIMIT_PS is for tests only and may only tighten the limit that the tile's constraints state.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top=${EDGE_TOP:-pie_top}
tile=${EDGE_TILE:-pie_tile}
build=${EDGE_BUILD:-build/flow}
signoff=${EDGE_SIGNOFF:-$(dirname "$build")/signoff/$top}
constraints=${EDGE_CONSTRAINTS:-constraints}
declare -A top_sdc=([func]=${EDGE_SDC_FUNC:-$constraints/pie_top_func.sdc}
                    [shift]=${EDGE_SDC_SHIFT:-$constraints/pie_top_shift.sdc})
declare -A tile_sdc=([func]=${EDGE_TILE_SDC_FUNC:-$constraints/pie_tile_func.sdc}
                     [shift]=${EDGE_TILE_SDC_SHIFT:-$constraints/pie_tile_shift.sdc})
folder=build/checks/edge
[ "$top" != pie_top ] && folder=build/checks/edge_$top
folder=${EDGE_OUT:-$folder}
layout=$build/$top
override=${EDGE_LIMIT_PS:-}

fail() {
  echo "FAIL edge check: $1"
  exit 1
}

# The tile's constraints state the input transition limit, one line in each mode.
declare -A limit
for mode in func shift; do
  sdc=${tile_sdc[$mode]}
  [ -r "$sdc" ] || fail "$sdc is missing"
  values=$(sed -n 's/^[[:space:]]*set_max_transition[[:space:]]\+\([0-9.]\+\)[[:space:]]\+\[all_inputs\( -no_clocks\)\?\][[:space:]]*$/\1/p' "$sdc")
  [ "$(echo "$values" | grep -c .)" = 1 ] || fail "$sdc has no single 'set_max_transition LIMIT [all_inputs]' line"
  limit[$mode]=$values
  if [ -n "$override" ]; then
    awk -v a="$override" -v b="$values" 'BEGIN {exit !(a + 0 > 0 && a + 0 <= b + 0)}' ||
      fail "EDGE_LIMIT_PS=$override may only tighten the $values ps of $sdc"
    limit[$mode]=$override
  fi
done
echo "limit: func ${limit[func]} ps, shift ${limit[shift]} ps${override:+ (EDGE_LIMIT_PS, a test setting)}"

for file in "$layout/final.def" "$layout/final.v" "$build/$tile/pie_tile.lef"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# sign-off's extraction where the top's run has one, else the flow's
declare -A spef
for code in SS TT FF; do
  if [ -e "$signoff/parasitics/$code.spef" ]; then
    spef[$code]=$signoff/parasitics/$code.spef
  else
    spef[$code]=$layout/final.spef
  fi
done
python3 scripts/edge_check.py inputs --build "$build" --top "$top" --tile "$tile" --corners slow typical fast \
  --spef SS="${spef[SS]}" TT="${spef[TT]}" FF="${spef[FF]}" || fail "the inputs are not of one layout, nothing was timed"

mkdir -p "$folder"
python3 scripts/edge_check.py nets --def "$layout/final.def" --lef "$build/$tile/pie_tile.lef" \
  --tech-lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" --out "$folder/nets.tsv" ||
  fail "the nets into and over the tiles could not be found in $layout/final.def"

# six runs, EDGE_JOBS (6) of them side by side
jobs=${EDGE_JOBS:-6}
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "EDGE_JOBS=$jobs is not a count of runs"
runs=()
for mode in func shift; do
  for corner in slow typical fast; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    code=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    run=${mode}_$corner
    rm -rf "$folder/$run" "$folder/$run.log" "$folder/$run.status"
    (
      EDGE_MODE=$mode EDGE_CORNER=$corner EDGE_NETLIST=$layout/final.v EDGE_SPEF=${spef[$code]} \
        EDGE_TILE_LIB=$build/$tile/pie_tile_$corner.lib EDGE_SDC=${top_sdc[$mode]} \
        EDGE_NETS=$folder/nets.tsv EDGE_REPORTS=$folder/$run \
        timeout 1800 sta -exit -no_init scripts/edge_check.tcl > "$folder/$run.log" 2>&1
      echo $? > "$folder/$run.status"
    ) &
    runs+=("$run=$folder/$run.log")
  done
done
wait

statuses=()
for entry in "${runs[@]}"; do
  run=${entry%%=*}
  statuses+=("$entry=$(cat "$folder/$run.status" 2>/dev/null || echo none)")
done
python3 scripts/edge_check.py summary --folder "$folder" --limit func="${limit[func]}" shift="${limit[shift]}" \
  --run "${statuses[@]}" --spef "${spef[SS]}" "${spef[TT]}" "${spef[FF]}" --override "$override"
