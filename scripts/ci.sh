#!/usr/bin/env bash
# Every landing's checks, with one line each and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-22s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-22s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log/$name.log"
    tail -15 "$log/$name.log" | sed 's/^/    /'
  fi
}

signoff_level() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 4 --out "build/signoff/ci_$1"
}

# The function checks of both levels run beside the flow. Both grades build from the same RTL and bench.
signoff_level pie_tile > "$log/signoff-tile.log" 2>&1 &
tile_job=$!
signoff_level pie_top > "$log/signoff-top.log" 2>&1 &
top_job=$!

step model python3 -m unittest discover -s model -q
step unit-tile tests/unit/tile/run.sh
step unit-stream tests/unit/stream/run.sh
step unit-core tests/unit/core/run.sh
step unit-core-p1 env SIZE=1 tests/unit/core/run.sh
# The top is placed on the routed tile's views, so the tile goes through routing here too.
step place-tile make place-tile
step place-top make place-top
step floorplan make check-floorplan
step equiv-tile make equiv-tile
step scan-top make check-scan-top
step early make early
# The 1.25 GHz grade through placement, on its own routed tile, with its early sign-off and floorplan check
step place-tile-1250 make place-tile-1250
step place-top-1250 make place-top-1250
step floorplan-1250 make check-floorplan-1250
step early-1250 make early-1250

for level in tile top; do
  job_var=${level}_job
  start=$SECONDS
  if wait "${!job_var}"; then
    passed=$((passed + 1))
    printf '%-22s pass  %4d s\n' "signoff-$level" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("signoff-$level")
    printf '%-22s FAIL  %4d s  (%s)\n' "signoff-$level" $((SECONDS - start)) "$log/signoff-$level.log"
    grep -E '^(FAIL|ERROR)|fail |SIGNOFF' "$log/signoff-$level.log" | head -15 | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
