#!/bin/bash
# Buffer census of the tile's and the top's final layouts, against release 1.2's buffer targets.
# CENSUS_LAYOUTS (build/flow) and CENSUS_OUT (build/checks/census) move the folders. With CENSUS_SIGNOFF, the folder
# of the levels' sign-off runs, each census also takes its level's per-instance power. With CENSUS_GRADE (such as
# 1250) the census is of that speed grade's tile and top, against the grade's targets.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CENSUS_LAYOUTS=${CENSUS_LAYOUTS:-build/flow}
export CENSUS_OUT=${CENSUS_OUT:-build/checks/census}
export CENSUS_THREADS=${CENSUS_THREADS:-4}
mkdir -p "$CENSUS_OUT"

levels="pie_tile pie_top"
grade=${CENSUS_GRADE:-}
[ -n "$grade" ] && levels="pie_tile_$grade pie_top_$grade"
for level in $levels; do
  power=
  [ -n "${CENSUS_SIGNOFF:-}" ] && power=$CENSUS_SIGNOFF/$level/power/instances.tsv
  if ! CENSUS_LEVEL=$level CENSUS_POWER=$power \
       timeout 1800 openroad -exit -no_splash -no_init -threads "$CENSUS_THREADS" scripts/buffer_census.tcl \
       > "$CENSUS_OUT/$level.log" 2>&1; then
    echo "FAIL census targets: the census of $level did not finish: $(grep -m1 'CENSUS ERROR' "$CENSUS_OUT/$level.log" \
      || echo "see $CENSUS_OUT/$level.log")"
    exit 1
  fi
  sed -n "s/^census: \(.* spare cells.*\)/$level: \1/p" "$CENSUS_OUT/$level.log"
done
python3 scripts/census_targets.py "$CENSUS_OUT" ${grade:+--grade "$grade"}
