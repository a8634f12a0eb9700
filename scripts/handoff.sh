#!/usr/bin/env bash
# Hand-off set of both levels
#   scripts/handoff.sh BUILD OUT                         a release's set of the layouts in BUILD, written to OUT
#   scripts/handoff.sh --read-back OUT LEVEL MODE SDC    one SDC read back on the netlist and SPEF of the set in OUT
# A set is named by HANDOFF_RELEASE, HANDOFF_GRADE (a line of the manifest when set), HANDOFF_TOP_ORIGIN and
# HANDOFF_TILE_ORIGIN. It takes its levels from HANDOFF_TILE and HANDOFF_TOP (BUILD/pie_tile and BUILD/pie_top when
# unset) with the sign-off reports HANDOFF_TILE_REPORT and HANDOFF_TOP_REPORT, which must exist when named, and
# the SDC of each level and mode from HANDOFF_SDC_LEVEL_MODE (constraints/LEVEL_MODE.sdc when unset).
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
jobs=${THREADS:-4}
levels="pie_tile pie_top"
modes="func shift"

fail() {
  echo "HANDOFF ERROR: $*" >&2
  exit 1
}

usage() {
  sed -n -e '3,4s/^#  */usage: /p' -e '5,8s/^# //p' "$0" >&2
  exit 2
}

# One openroad session: LOG SCRIPT [VARIABLE=VALUE ...]. Its exit code goes to LOG.rc. The top's sessions read
# the tile's views from the set, whichever folder the tile was taken from.
session() {
  local log=$1 script=$2
  shift 2
  local code=0
  env FLOW_THREADS=1 FLOW_BUILD="$work" HANDOFF_TILE="$out/pie_tile" "$@" \
    timeout 1800 openroad -exit -no_splash -no_init -threads 1 "$script" > "$log" 2>&1 || code=$?
  echo "$code" > "$log.rc"
}

# Sessions run side by side, as many as THREADS.
start() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  session "$@" &
}

# Fails on a session that did not end well, with the tail of its log.
finished() {
  local log=$1 code
  code=$(cat "$log.rc" 2> /dev/null || echo none)
  rm -f "$log.rc"
  if [ "$code" != 0 ]; then
    tail -20 "$log" >&2
    fail "$(basename "$log") ended with exit code $code (124 is the time-out)"
  fi
}

# Messages that a session lets pass once the design is linked, as an extended regular expression with the
# reason of each. None is needed yet.
allowed='^$'

# Fails on a session with an error or warning after the design was linked. The libraries' own warnings come
# before that.
clean() {
  local log=$1 findings
  finished "$log"
  grep -q '^HANDOFF linked' "$log" || fail "$(basename "$log") never linked the design"
  findings=$(sed -n '/^HANDOFF linked/,$p' "$log" \
    | grep -iE '^\[?(warning|error)|not found|unknown|invalid' | grep -vE "$allowed" || true)
  if [ -n "$findings" ]; then
    echo "$findings" | head -20 >&2
    fail "$(basename "$log") has $(echo "$findings" | wc -l) warnings or errors after the design was linked"
  fi
}

# SDC read back at the slow corner for setup and the fast one for hold: LEVEL MODE SDC
read_back() {
  local level=$1 mode=$2 sdc=$3 corner
  for corner in slow fast; do
    start "$logs/readback_${level}_${mode}_$corner.log" scripts/read_back.tcl FLOW_LEVEL=$level \
      HANDOFF_FOLDER="$out/$level" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC="$sdc" \
      HANDOFF_SETUP_REPORT="$logs/check_setup_${level}_${mode}_$corner.rpt"
  done
}

# The worst setup and hold slack of a read-back, once its logs are clean and its timer's setup checks
# (unclocked registers, unconstrained endpoints) are those of the project's SDC: LEVEL MODE
read_back_figures() {
  local level=$1 mode=$2 corner log report figure figures="" project=$out/logs/check_setup_${level}_$mode.rpt
  [ -f "$project" ] || fail "$(basename "$project") is missing"
  for corner in slow fast; do
    log=$logs/readback_${level}_${mode}_$corner.log
    clean "$log"
    report=$logs/check_setup_${level}_${mode}_$corner.rpt
    [ -f "$report" ] || fail "$(basename "$report") is missing"
    if ! diff <(sort "$project") <(sort "$report") > "$work/diff"; then
      head -20 "$work/diff" >&2
      fail "check_setup differs between the project's SDC and the read-back of ${level}_$mode at $corner"
    fi
    figure=$(awk '$1 == "HANDOFF" && $2 == "slack" { print $NF }' "$log")
    [[ $figure =~ ^-?[0-9]+\.[0-9]$ ]] || fail "$(basename "$log") gives no worst slack"
    figures="$figures $figure"
  done
  echo "$level $mode$figures"
}

# Fails on an SDC that sources a file or calls the sign-off's helpers.
stands_alone() {
  if grep -nE '(^|[[;{])[[:space:]]*source([[:space:]]|$)|/opt/signoff|mean_clock_arrival|at_mean_arrival' "$1"; then
    fail "$(basename "$1") sources a file or calls a helper"
  fi
}

# A level's sign-off report, where one lies beside the build, is compared with the set's files. The report's
# inputs map to the set by the folder that each level was taken from, since the top's need not be named after it.
signoff_record() {
  python3 - "$1" "$2" "$root" "$out" "${folder[pie_tile]}" "${folder[pie_top]}" << 'EOF'
import hashlib, json, os, sys
level, report, root, out, tile_folder, top_folder = sys.argv[1:]
levels = {os.path.realpath(tile_folder): "pie_tile", os.path.realpath(top_folder): "pie_top"}
if not os.path.exists(report):
    print(f"{level}: no sign-off report at {os.path.relpath(report, root)}, so the set was not compared with one.")
    sys.exit(0)
record = json.load(open(report))
same, other = [], []
for path, digest in sorted(record.get("inputs", {}).items()):
    folder, name = os.path.split(os.path.realpath(os.path.join(root, path)))
    handed_level = levels.get(folder)
    if handed_level is None:
        continue
    handed = {"final.gds": f"{handed_level}.gds", "final.def": f"{handed_level}.def"}.get(name, name)
    copy = os.path.join(out, handed_level, handed)
    if not os.path.exists(copy):
        continue
    ours = hashlib.sha256(open(copy, "rb").read()).hexdigest()
    (same if ours == digest else other).append(f"{handed_level}/{handed}")
line = f"{level}: the sign-off report {os.path.relpath(report, root)} gives {record.get('verdict', 'no verdict')}"
line += f" and read {len(same)} files of this set as they are ({', '.join(same)})"
if other:
    line += f", but other versions of {', '.join(other)}"
print(line + ".")
EOF
}

for tool in openroad sha256sum git python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
: "${FLOW_HOME:?FLOW_HOME must name the flow folder of OpenROAD-flow-scripts}"

if [ "${1:-}" = --read-back ]; then
  [ $# -eq 5 ] || usage
  [[ " $levels " == *" $3 "* && " $modes " == *" $4 "* ]] || usage
  out=$(realpath -s -m "$2")
  level=$3
  mode=$4
  sdc=$(realpath -s -m "$5")
  for file in $level/$level.v $level/$level.spef pie_tile/pie_tile.lef pie_tile/pie_tile_slow.lib \
              pie_tile/pie_tile_fast.lib; do
    [ -s "$out/$file" ] || fail "$out/$file is missing or empty"
  done
  [ -s "$sdc" ] || fail "$sdc is missing or empty"
  stands_alone "$sdc"

  # The logs go beside the SDC, so that the set stays as it was.
  logs=${sdc%.sdc}.readback
  work=$logs/.work
  rm -rf "$logs"
  mkdir -p "$work"
  read_back "$level" "$mode" "$sdc"
  wait
  figures=$(read_back_figures "$level" "$mode")
  echo "# level mode setup_slow hold_fast"
  echo "$figures"
  rm -rf "$work"
  exit 0
fi

[ $# -eq 2 ] || usage
: "${HANDOFF_RELEASE:?HANDOFF_RELEASE must name the release of the set}"
: "${HANDOFF_TOP_ORIGIN:?HANDOFF_TOP_ORIGIN must say what made the top of the set}"
: "${HANDOFF_TILE_ORIGIN:?HANDOFF_TILE_ORIGIN must say what made the tile of the set}"
build=$(realpath -s -m "$1")
out=$(realpath -s -m "$2")
tile=$(realpath -s -m "${HANDOFF_TILE:-$build/pie_tile}")
top=$(realpath -s -m "${HANDOFF_TOP:-$build/pie_top}")
tile_report=$(realpath -s -m "${HANDOFF_TILE_REPORT:-$(dirname "$build")/signoff/$(basename "$tile")/report.json}")
top_report=$(realpath -s -m "${HANDOFF_TOP_REPORT:-$(dirname "$build")/signoff/$(basename "$top")/report.json}")
declare -A folder=([pie_tile]="$tile" [pie_top]="$top")
declare -A project_sdc
for level in $levels; do
  for mode in $modes; do
    name=HANDOFF_SDC_${level}_$mode
    project_sdc[${level}_$mode]=${!name:-constraints/${level}_$mode.sdc}
  done
done

# inputs, all missing ones named before the set fails
missing=()
for level in $levels; do
  for file in final.gds final.def final.odb final.v final.spef $level.lef \
              ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib; do
    [ -s "${folder[$level]}/$file" ] || missing+=("${folder[$level]}/$file")
  done
done
[ -s "$top/final.sum" ] || missing+=("$top/final.sum")
for sdc in "${project_sdc[@]}"; do
  [ -s "$sdc" ] || missing+=("$(realpath -s -m "$sdc")")
done

# A report left at its default may be absent, and the manifest then says so. One that is named must be there.
if [ -n "${HANDOFF_TILE_REPORT:-}" ] && [ ! -s "$tile_report" ]; then
  missing+=("$tile_report")
fi
if [ -n "${HANDOFF_TOP_REPORT:-}" ] && [ ! -s "$top_report" ]; then
  missing+=("$top_report")
fi
if [ ${#missing[@]} -gt 0 ]; then
  printf '  %s\n' "${missing[@]#"$root/"}" >&2
  fail "the inputs of the set listed above are missing or empty"
fi

rm -rf "$out"
logs=$out/logs
work=$out/.work
mkdir -p "$logs" "$work"

# layout, views, netlist and parasitics
for level in $levels; do
  from=${folder[$level]}
  mkdir -p "$out/$level"
  cp "$from/final.gds" "$out/$level/$level.gds"
  cp "$from/final.def" "$out/$level/$level.def"
  cp "$from/final.odb" "$out/$level/$level.odb"
  cp "$from/final.v" "$out/$level/$level.v"
  cp "$from/final.spef" "$out/$level/$level.spef"
  cp "$from/$level.lef" "$from/${level}_slow.lib" "$from/${level}_typical.lib" "$from/${level}_fast.lib" \
     "$out/$level/"
done

# The tile's views in the set must be those that the top's final stage read, by the sums it recorded.
for file in pie_tile.lef pie_tile_slow.lib pie_tile_typical.lib pie_tile_fast.lib; do
  recorded=$(awk -v name="/$(basename "$tile")/$file" 'substr($2, length($2) - length(name) + 1) == name { print $1 }' \
    "$top/final.sum")
  [ -n "$recorded" ] || fail "$top/final.sum has no sum of $file"
  [ "$(sha256sum < "$out/pie_tile/$file" | cut -d' ' -f1)" = "$recorded" ] \
    || fail "pie_tile/$file differs from the view that the top's final stage read"
done

# pin order, from the final DEF, which the layout tool writes with its database
for level in $levels; do
  start "$logs/pins_$level.log" scripts/pin_order.tcl FLOW_LEVEL=$level HANDOFF_FOLDER="$out/$level"
done
wait
for level in $levels; do
  finished "$logs/pins_$level.log"
  [ -s "$out/$level/$level.pins" ] || fail "$level.pins was not written"
done

# stand-alone SDC of each level and mode
for level in $levels; do
  for mode in $modes; do
    mkdir -p "$work/${level}_$mode"
    start "$logs/sdc_${level}_$mode.log" scripts/write_sdc.tcl FLOW_LEVEL=$level \
      FLOW_BUILD="$work/${level}_$mode" FLOW_SDC="${project_sdc[${level}_$mode]}" HANDOFF_FOLDER="$out/$level" \
      HANDOFF_MODE=$mode HANDOFF_SETUP_REPORT="$logs/check_setup_${level}_$mode.rpt"
  done
done
wait
for level in $levels; do
  for mode in $modes; do
    clean "$logs/sdc_${level}_$mode.log"
    sdc=$out/$level/${level}_$mode.sdc
    [ -s "$sdc" ] || fail "${level}_$mode.sdc was not written"
    stands_alone "$sdc"
  done
done

# read-back of every SDC
for level in $levels; do
  for mode in $modes; do
    read_back "$level" "$mode" "$out/$level/${level}_$mode.sdc"
  done
done
wait
{
  echo "# Worst slack (ps) of each SDC of the set, read back on its level's netlist and SPEF at one corner a"
  echo "# session; written by scripts/handoff.sh, with the logs in logs/readback_*.log"
  echo "# level mode setup_slow hold_fast"
  for level in $levels; do
    for mode in $modes; do
      read_back_figures "$level" "$mode"
    done
  done
} > "$out/readback.txt"
rm -rf "$work"

# manifest
commit=$(git rev-parse HEAD)
tree=clean
[ -z "$(git status --porcelain)" ] || tree="dirty, the working tree held uncommitted changes"
tile_record=$(signoff_record pie_tile "$tile_report")
top_record=$(signoff_record pie_top "$top_report")
signed=yes
for file in pie_tile.lef pie_tile_slow.lib pie_tile_typical.lib pie_tile_fast.lib; do
  [[ $top_record == *"gives PASS and read"*"pie_tile/$file"* && $top_record != *"other versions"*"pie_tile/$file"* ]] \
    || signed=no
done
{
  echo "# Athi-PIE hand-off set, written by scripts/handoff.sh"
  echo "release $HANDOFF_RELEASE"
  [ -z "${HANDOFF_GRADE:-}" ] || echo "grade $HANDOFF_GRADE"
  echo "commit $commit ($tree)"
  echo "pie_top: $HANDOFF_TOP_ORIGIN, from $(realpath -s --relative-to="$root" "$top")"
  echo "pie_tile: $HANDOFF_TILE_ORIGIN, from $(realpath -s --relative-to="$root" "${folder[pie_tile]}")"
  echo
  echo "Notes"
  if [ $signed = yes ]; then
    echo "- pie_tile/pie_tile.lef and pie_tile/pie_tile_{slow,typical,fast}.lib are the tile views that pie_top was"
    echo "  built and signed off with. Their sums are those that the top's final stage recorded and that its sign-off"
    echo "  report read."
  else
    echo "- pie_tile/pie_tile.lef and pie_tile/pie_tile_{slow,typical,fast}.lib are the tile views that pie_top was"
    echo "  built with, by the sums that the top's final stage recorded. The top's sign-off report does not show that"
    echo "  it read them (below), so its sign-off with them is unchecked."
  fi
  echo "- The banks (fakeram_256x64) have a typical view only, which the top reads at every corner with a 10% derate."
  echo "  Bank timing and power at the top rest on that view and are estimates."
  echo "- LEVEL.odb is the layout tool's own database, which OpenROAD 26Q2 can't read. LEVEL.def holds the same"
  echo "  layout for open tools, and LEVEL.pins is read from it."
  echo "- LEVEL_{func,shift}.sdc stand alone. Port delays count from the clock arrival at one named register clock"
  echo "  pin (-reference_pin), the one nearest the mean arrival at every corner."
  echo "- readback.txt holds the worst slack of each SDC read back on the set's netlist and SPEF."
  echo "- $tile_record"
  echo "- $top_record"
  echo
  echo "Files (SHA-256, bytes, path)"
  (
    cd "$out"
    find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort | while read -r file; do
      echo "$(sha256sum "$file" | cut -d' ' -f1) $(stat -c %s "$file") $file"
    done
  )
} > "$out/MANIFEST.new"
mv "$out/MANIFEST.new" "$out/MANIFEST"
echo "hand-off set in $out"
cat "$out/readback.txt"
