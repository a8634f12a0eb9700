#!/bin/bash
# Buffer census of the tile, the top and the ECO top's final layouts, against release 1.2's buffer targets.
# CENSUS_LAYOUTS (build/flow) and CENSUS_OUT (build/checks/census) move the folders.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CENSUS_LAYOUTS=${CENSUS_LAYOUTS:-build/flow}
export CENSUS_OUT=${CENSUS_OUT:-build/checks/census}
mkdir -p "$CENSUS_OUT"

for level in pie_tile pie_top pie_top_eco1; do
  if ! CENSUS_LEVEL=$level timeout 1800 openroad -exit -no_splash -no_init scripts/buffer_census.tcl \
       > "$CENSUS_OUT/$level.log" 2>&1; then
    echo "FAIL census targets: the census of $level did not finish: $(grep -m1 'CENSUS ERROR' "$CENSUS_OUT/$level.log" \
      || echo "see $CENSUS_OUT/$level.log")"
    exit 1
  fi
done
python3 scripts/census_targets.py "$CENSUS_OUT"
