#!/bin/bash
# Flat timing of both levels in OpenSTA: setup and hold at the slow and fast corners in both modes, and the shuffle paths.
# scripts/flat_timing.sh [--dry]; --dry times the placed netlists without parasitics and is never signed off.
# FLAT_TOP names the top's build folder and sign-off run: pie_top, or a speed grade's such as pie_top_1250.
# FLAT_TILE names the tile's build folder (pie_tile, or a speed grade's such as pie_tile_1250), and FLAT_SDC_FUNC and
# FLAT_SDC_SHIFT the top's constraints of each mode (constraints/pie_top_func.sdc and ..._shift.sdc).
# FLAT_BUILD (build/flow), FLAT_TILE_SIGNOFF and FLAT_TOP_SIGNOFF (the levels' runs in build/signoff) and FLAT_OUT
# (build/checks/flat*) move the folders. FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF_<SS|FF> and
# FLAT_TILE_SPEF_<SS|FF> override single inputs, which are held to the same records. FLAT_JOBS (4) caps the runs
# that go side by side.
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top=${FLAT_TOP:-pie_top}
tile=${FLAT_TILE:-pie_tile}
build=${FLAT_BUILD:-build/flow}
tile_run=${FLAT_TILE_SIGNOFF:-build/signoff/$tile}
top_run=${FLAT_TOP_SIGNOFF:-build/signoff/$top}
folder=build/checks/flat
[ "$top" != pie_top ] && folder=build/checks/flat_$top
folder=${FLAT_OUT:-$folder}
dry=0
[ "${1:-}" = --dry ] && dry=1

if [ $dry = 1 ]; then
  stage=place
  folder=$folder/dry
else
  stage=final
fi
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$build/$top/$stage.v}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-$build/$tile/$stage.v}
declare -A sdc=([func]=${FLAT_SDC_FUNC:-constraints/pie_top_func.sdc} [shift]=${FLAT_SDC_SHIFT:-constraints/pie_top_shift.sdc})

# sign-off's extraction where the level's run has one, else the flow's
declare -A spef
for code in SS FF; do
  for level in top tile; do
    override=FLAT_${level^^}_SPEF_$code
    if [ $level = top ]; then
      run=$top_run layout=$build/$top
    else
      run=$tile_run layout=$build/$tile
    fi
    if [ -n "${!override:-}" ]; then
      spef[$level$code]=${!override}
    elif [ -e "$run/parasitics/$code.spef" ]; then
      spef[$level$code]=$run/parasitics/$code.spef
    else
      spef[$level$code]=$layout/final.spef
    fi
  done
done

# The inputs must be of one tile layout, by content rather than file dates. The top's final stage recorded the sums
# of the tile views it read, and the views' stage those of the tile database and SPEF. A sign-off report records the
# sum of the DEF it extracted, and its wire capacitance at a corner is the total of that corner's SPEF. Each SPEF must
# hold exactly the netlist's connected cells, with their masters. Net names alone can't show a stale SPEF, since a
# layout whose wires alone changed keeps every one of them.
if [ $dry = 0 ] && ! python3 - "$build" "$top" "$tile" "$FLAT_TILE_NETLIST" "$FLAT_TOP_NETLIST" \
     "${spef[tileSS]}" "${spef[tileFF]}" "${spef[topSS]}" "${spef[topFF]}" << 'EOF'; then
import hashlib, json, os, re, sys

build, top, tile_folder, tile_netlist, top_netlist = sys.argv[1:6]
spefs = dict(zip(["pie_tile SS", "pie_tile FF", "pie_top SS", "pie_top FF"], sys.argv[6:10]))
folders = {"pie_tile": tile_folder, "pie_top": top}
failures = []


def fail(text):
    if text not in failures:
        print(f"FAIL flat timing: {text}")
    failures.append(text)


digests = {}


def digest(path):
    if path not in digests:
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
        digests[path] = sha.hexdigest()
    return digests[path]


# The records name files as the build wrote them (build/flow/LEVEL/FILE), and they are looked up under the build root
# given here. The first needed file gives the record's own build root. Only files that bear on the timing are held,
# since the GDS, for one, is written anew with a date.
def held(records, reader, needed, optional=()):
    records = list(records)
    roots = [path[:-len(needed[0])] for path, _ in records if path == needed[0] or path.endswith("/" + needed[0])]
    if not roots:
        fail(f"{reader} records no sum of {os.path.join(build, needed[0])}")
        return
    recorded = {path[len(roots[0]):]: value for path, value in records if path.startswith(roots[0])}
    for name in list(needed) + list(optional):
        path = os.path.join(build, name)
        if name not in recorded:
            if name in needed:
                fail(f"{reader} records no sum of {path}")
        elif not os.path.isfile(path):
            fail(f"{path} is missing, and {reader} read it")
        elif digest(path) != recorded[name]:
            fail(f"{path} is not the file that {reader} read")


def sums(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
        return []
    return [line.split("  ", 1)[::-1] for line in lines if re.match(r"[0-9a-f]{64}  ", line)]


# connected cells of the netlist and their masters; the physical cells have no connections
netlists = {}


def cells(path, design):
    if path not in netlists:
        found, module = {}, None
        with open(path) as stream:
            for line in stream:
                words = re.match(r"\s*module\s+([^\s(]+)", line)
                if words:
                    module = words.group(1)
                    continue
                words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", line)
                if module == design and words and not words.group(3) \
                        and words.group(1) not in ("input", "output", "inout", "wire"):
                    found[words.group(2).lstrip("\\")] = words.group(1)
        if not found:
            raise ValueError(f"{path} has no cell in module {design}")
        netlists[path] = found
    return netlists[path]


parsed = {}


def parasitics(path):
    key = digest(path)
    if key not in parsed:
        design, unit, total, names, masters, in_map = None, None, 0.0, {}, {}, False
        with open(path) as stream:
            for line in stream:
                if line.startswith("*D_NET "):
                    total += float(line.split()[2])
                    in_map = False
                elif line.startswith("*I "):
                    words = line.split()
                    cell = words[1].rsplit(":", 1)[0]
                    cell = names.get(cell, cell).replace("\\", "")
                    masters[cell] = words[4] if len(words) > 4 and words[3] == "*D" else None
                elif in_map and re.match(r"\*\d+\s+\S", line):
                    words = line.split()
                    names[words[0]] = words[1]
                elif in_map and line.startswith("*"):
                    in_map = False
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*C_UNIT "):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        if design is None or unit is None or not masters:
            raise ValueError(f"{path} has no design, capacitance unit or connection")
        parsed[key] = design, total * unit, masters
    return parsed[key]


def same_cells(path, netlist, design):
    named, _, masters = parasitics(path)
    if named != design:
        fail(f"{path} is of {named}, not {design}")
        return False
    wanted = cells(netlist, design)
    other = sorted(cell for cell, master in masters.items() if wanted.get(cell) != master)
    absent = sorted(set(wanted) - set(masters))
    if other or absent:
        fail(f"{path} is not of {netlist}: of its cells {len(other)} are not there or of another master, and "
             f"{len(absent)} connected cells there are not in it, as {(other or absent)[0]}")
        return False
    return True


# tile views that the top was built with, and the tile database that they were written from
tile = os.path.join(build, tile_folder)
views = [f"{tile_folder}/pie_tile.lef"] + [f"{tile_folder}/pie_tile_{corner}.lib" for corner in ("slow", "fast", "typical")]
held(sums(os.path.join(build, top, "final.sum")), f"the top's final stage ({build}/{top}/final.sum)", views)
held(sums(os.path.join(tile, "views.sum")), f"the tile views' stage ({tile}/views.sum)",
     [f"{tile_folder}/final.odb", f"{tile_folder}/final.spef"])
same_cells(os.path.join(tile, "final.spef"), tile_netlist, "pie_tile")

# parasitics of each level and corner
for name, path in spefs.items():
    level, code = name.split()
    before = len(failures)
    flow = os.path.join(build, folders[level], "final.spef")
    netlist = tile_netlist if level == "pie_tile" else top_netlist
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        continue
    if os.path.isfile(flow) and digest(path) == digest(flow):
        source = "the flow's"
    else:
        # A sign-off run holds parasitics/CORNER.spef beside its report.json.
        run = os.path.dirname(os.path.dirname(path))
        report = os.path.join(run, "report.json")
        try:
            record = json.load(open(report))
            design, inputs = record["top"], record["inputs"]
            figure = record["figures"].get(f"wire_capacitance_{code}_pf")
        except OSError as error:
            fail(f"{path} is neither {flow} nor a sign-off extraction with its report ({report}: {error.strerror})")
            continue
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            fail(f"{report} can't be read ({error!r})")
            continue
        if design != level:
            fail(f"{report} is of {design}, not {level}")
            continue
        held(inputs.items(), f"the sign-off report {report}", [f"{folders[level]}/final.def"],
             views if level == "pie_top" else [])
        total = parasitics(path)[1]
        if not isinstance(figure, (int, float)):
            fail(f"{report} has no wire capacitance at {code}, to which {path} could be held")
            continue
        if abs(total - figure) > 1e-9:
            fail(f"{path} is not the extraction of {report}: {total:.9f} pF of wire, the report {figure:.9f} pF")
            continue
        source = "sign-off's"
    if same_cells(path, netlist, level) and len(failures) == before:
        print(f"{name}: {source} parasitics {path}, {len(parasitics(path)[2])} cells as in {netlist}")

sys.exit(1 if failures else 0)
EOF
  echo "FAIL flat timing: the inputs could not be shown to be of one layout, nothing was timed"
  exit 1
fi

# four runs, FLAT_JOBS (4) of them side by side
jobs=${FLAT_JOBS:-4}
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
  echo "FAIL flat timing: FLAT_JOBS=$jobs is not a count of runs"
  exit 1
fi
mkdir -p "$folder"
runs=()
declare -A spefs_of
for mode in func shift; do
  for corner in slow fast; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    code=$([ $corner = slow ] && echo SS || echo FF)
    if [ $dry = 1 ]; then
      export FLAT_TOP_SPEF= FLAT_TILE_SPEF=
    else
      export FLAT_TOP_SPEF=${spef[top$code]} FLAT_TILE_SPEF=${spef[tile$code]}
    fi
    echo "${mode}_$corner: $FLAT_TOP_NETLIST ${FLAT_TOP_SPEF:-(no parasitics)}, $FLAT_TILE_NETLIST ${FLAT_TILE_SPEF:-(no parasitics)}"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${sdc[$mode]} FLAT_REPORTS=$folder/${mode}_$corner \
      timeout 3600 sta -exit -no_init scripts/flat_timing.tcl > "$folder/${mode}_$corner.log" 2>&1 &
    runs+=("${mode}_$corner")
    spefs_of[${mode}_$corner]="$FLAT_TOP_SPEF $FLAT_TILE_SPEF"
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
  for file in ${spefs_of[$run]}; do
    warning=$(grep -m1 -F "$file line" "$log")
    if [ -n "$warning" ]; then
      echo "FAIL flat timing $run: the parasitics name what the netlist lacks ($warning)"
      failed=1
    fi
  done
  # The scan enable blocks the shuffle paths while shifting, so only the functional mode must have them.
  shuffle=$(awk -v mode="${run%_*}" '/^shuffle/ && !($7 == "none" && mode == "shift") {print $7}' "$log")
  # Release 1.2 keeps 30 ps of setup and 5 ps of hold across the hierarchy, and every shuffle path positive.
  for entry in "setup $setup 30" "hold $hold 5" $(for value in $shuffle; do echo "shuffle:$value:0"; done); do
    read -r check value least <<< "${entry//:/ }"
    if [ "$value" = none ] || awk -v v="$value" -v least="$least" 'BEGIN {exit !(v < least)}'; then
      echo "FAIL flat timing $run: $check slack $value ps, under $least ps"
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
