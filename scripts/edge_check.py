#!/usr/bin/env python3
# Nets into and over the tiles from a top's final DEF, the edge check's input records and its summary.
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}


class Unread(Exception):
    pass


def number(item):
    token, line = item
    if not re.fullmatch(r"-?\d+", token):
        raise Unread(f"line {line}: expected a number, found '{token}'")
    return int(token)


def expect(items, position, token):
    if position >= len(items) or items[position][0] != token:
        found = items[position] if position < len(items) else ("end of statement", items[-1][1])
        raise Unread(f"line {found[1]}: expected '{token}', found '{found[0]}'")
    return position + 1


# technology LEF: routing and cut layers, and the cut layer of every fixed via
def technology(path):
    layers, vias = {}, {}
    kind, block, name = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if block is None and re.match(r"(LAYER|VIA) \S", line):
                block, name = words[0], words[1]
                continue
            if block and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if block == "LAYER" and kind:
                    layers[name] = kind
                block, name, kind = None, None, None
                continue
            if block == "LAYER" and words[0] == "TYPE":
                kind = words[1]
            elif block == "VIA" and words[0] == "LAYER" and layers.get(words[1]) == "CUT":
                vias[name] = words[1]
    routing = {name for name, kind in layers.items() if kind == "ROUTING"}
    if not routing or not vias:
        raise Unread(f"{path} defines no routing layer or no via")
    return routing, {name for name, kind in layers.items() if kind == "CUT"}, vias


def macro_size(path, master):
    inside, size = False, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                if len(words) < 5 or words[2] != "BY":
                    raise Unread(f"{path}: SIZE of {master} is not 'SIZE X BY Y'")
                size = float(words[1]), float(words[3].rstrip(";"))
                break
            elif inside and words[:2] == ["END", master]:
                break
    if size is None:
        raise Unread(f"{path} has no SIZE for macro {master}")
    return size


# DEF statements of the sections read, each a list of (token, line number)
def statements(path, wanted):
    header, current, count, items, found = {}, None, 0, [], defaultdict(list)
    with open(path) as stream:
        for number_of_line, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) == 3 and words[2] == ";":
                    current, count = words[0], int(words[1])
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DESIGN" and len(words) == 3:
                    header["design"] = words[1]
                continue
            if words == ["END", current]:
                if items:
                    raise Unread(f"line {items[0][1]}: statement not closed by ';' before END {current}")
                if len(found[current]) != count:
                    raise Unread(f"{current} declares {count} statements and holds {len(found[current])}")
                current = None
                continue
            for word in words:
                if not items and word != "-":
                    raise Unread(f"line {number_of_line}: '{line.strip()[:80]}' is not part of a {current} statement")
                items.append((word, number_of_line))
                if word == ";":
                    found[current].append(items)
                    items = []
    if current is not None:
        raise Unread(f"{path} ends inside {current}")
    for section in wanted:
        if section not in found:
            raise Unread(f"{path} has no {section} section")
    if "units" not in header:
        raise Unread(f"{path} has no UNITS DISTANCE MICRONS")
    return header, found


def component(items):
    name, master = items[1][0], items[2][0]
    placement = None
    position = 3
    while items[position][0] != ";":
        position = expect(items, position, "+")
        key = items[position][0]
        if key in ("PLACED", "FIXED", "COVER"):
            position = expect(items, position + 1, "(")
            x, y = number(items[position]), number(items[position + 1])
            position = expect(items, position + 2, ")")
            orient = items[position][0]
            if orient not in ORIENTS:
                raise Unread(f"line {items[position][1]}: unknown orientation '{orient}'")
            placement = x, y, orient
            position += 1
        elif key == "UNPLACED":
            position += 1
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            position += 2
        elif key == "HALO":
            position += 1
            if items[position][0] == "SOFT":
                position += 1
            for offset in range(4):
                number(items[position + offset])
            position += 4
        else:
            raise Unread(f"line {items[position][1]}: component attribute '+ {key}' is not read")
    return name, master, placement


def via_layers(items, cuts):
    name = items[1][0]
    layers = [token for token, _ in items if token in cuts]
    if "LAYERS" in [token for token, _ in items]:
        position = [token for token, _ in items].index("LAYERS")
        layers = [items[position + 2][0]]
    if not layers or layers[0] not in cuts:
        raise Unread(f"line {items[0][1]}: via {name} names no cut layer")
    return name, layers[0]


# the routed shapes of a net, each as (layer, x0, y0, x1, y1)
def wiring(items, position, routing, vias):
    shapes = []
    while position < len(items) and items[position][0] not in ("+", ";"):
        token, line = items[position]
        if token not in routing:
            raise Unread(f"line {line}: '{token}' is not a routing layer")
        layer, point = token, None
        position += 1
        if items[position][0] == "TAPER":
            position += 1
        elif items[position][0] in ("TAPERRULE", "STYLE"):
            position += 2
        while items[position][0] not in ("NEW", "+", ";"):
            token, line = items[position]
            if token == "(":
                x, y = items[position + 1], items[position + 2]
                new = (point[0] if x[0] == "*" and point else number(x),
                       point[1] if y[0] == "*" and point else number(y))
                position += 3
                extension = 0
                if items[position][0] != ")":
                    extension = number(items[position])
                    position += 1
                position = expect(items, position, ")")
                if point is not None:
                    if point[0] != new[0] and point[1] != new[1]:
                        raise Unread(f"line {line}: diagonal wire on {layer}")
                    shapes.append((layer, min(point[0], new[0]) - extension, min(point[1], new[1]) - extension,
                                   max(point[0], new[0]) + extension, max(point[1], new[1]) + extension))
                point = new
            elif token == "MASK":
                number(items[position + 1])
                position += 2
            elif token == "RECT":
                if point is None:
                    raise Unread(f"line {line}: RECT before a point")
                position = expect(items, position + 1, "(")
                box = [number(items[position + offset]) for offset in range(4)]
                position = expect(items, position + 4, ")")
                shapes.append((layer, point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
            elif token == "VIRTUAL":
                position = expect(items, position + 1, "(")
                point = number(items[position]), number(items[position + 1])
                position = expect(items, position + 2, ")")
            elif token in vias:
                if point is None:
                    raise Unread(f"line {line}: via {token} before a point")
                shapes.append((vias[token], point[0], point[1], point[0], point[1]))
                position += 1
                if items[position][0] in ORIENTS:
                    position += 1
            else:
                raise Unread(f"line {line}: '{token}' is not read in a route")
        if items[position][0] == "NEW":
            position += 1
    return shapes, position


def net(items, routing, vias):
    name, connections, use, shapes = items[1][0], [], None, []
    position = 2
    while items[position][0] != ";":
        token, line = items[position]
        if token == "(":
            connections.append((items[position + 1][0], items[position + 2][0]))
            position += 3
            if items[position][0] == "+" and items[position + 1][0] == "SYNTHESIZED":
                position += 2
            position = expect(items, position, ")")
        elif token == "+":
            key = items[position + 1][0]
            if key == "USE":
                use = items[position + 2][0]
                position += 3
            elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                position += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                found, position = wiring(items, position + 2, routing, vias)
                shapes += found
            else:
                raise Unread(f"line {items[position + 1][1]}: net attribute '+ {key}' is not read")
        else:
            raise Unread(f"line {line}: '{token}' is not read in net {name}")
    return name, connections, use, shapes


def overlap(shape, box):
    return shape[1] <= box[2] and shape[3] >= box[0] and shape[2] <= box[3] and shape[4] >= box[1]


def inside_length(shape, box):
    across = min(shape[3], box[2]) - max(shape[1], box[0])
    up = min(shape[4], box[3]) - max(shape[2], box[1])
    if across < 0 or up < 0:
        return 0
    return across if shape[3] - shape[1] >= shape[4] - shape[2] else up


def find_nets(arguments):
    routing, cuts, vias = technology(arguments.tech_lef)
    width, height = macro_size(arguments.lef, arguments.master)
    header, found = statements(arguments.def_file, ["VIAS", "COMPONENTS", "NETS"])
    if header.get("design") != arguments.design:
        raise Unread(f"{arguments.def_file} is of {header.get('design')}, not {arguments.design}")
    units = header["units"]
    for items in found["VIAS"]:
        name, cut = via_layers(items, cuts)
        vias[name] = cut

    # placed outlines of the tiles
    tiles = {}
    for items in found["COMPONENTS"]:
        try:
            name, master, placement = component(items)
        except IndexError:
            raise Unread(f"line {items[0][1]}: component statement ends early")
        if master != arguments.master:
            continue
        if placement is None:
            raise Unread(f"line {items[0][1]}: tile {name} is not placed")
        x, y, orient = placement
        across, up = round(width * units), round(height * units)
        if orient in TURNED:
            across, up = up, across
        tiles[name] = (x, y, x + across, y + up)
    if len(tiles) != arguments.tiles:
        raise Unread(f"{len(tiles)} instances of {arguments.master}, not {arguments.tiles}")

    counts = Counter()
    layer_nets, layer_length = Counter(), Counter()
    uses = Counter()
    rows = []
    for items in found["NETS"]:
        try:
            name, connections, use, shapes = net(items, routing, vias)
        except IndexError:
            raise Unread(f"line {items[0][1]}: net statement ends early")
        uses[use or "none"] += 1
        if use in ("POWER", "GROUND", "ANALOG"):
            continue
        pins = sorted({pin for instance, pin in connections if instance in tiles})
        over = defaultdict(float)
        crossed = set()
        for shape in shapes:
            for tile, box in tiles.items():
                if overlap(shape, box):
                    over[shape[0]] += inside_length(shape, box) / units
                    crossed.add(tile)
        if not pins and not over:
            continue
        if use == "CLOCK":
            counts["clock"] += 1
            continue
        kind = "into" if pins else "over"
        counts[kind] += 1
        for layer, length in over.items():
            layer_nets[kind, layer] += 1
            layer_length[layer] += length
        group = "+".join(sorted({re.sub(r"\[\d+\]$", "", pin) for pin in pins})) or "-"
        touched = sorted({instance for instance, _ in connections if instance in tiles} | crossed)
        rows.append((name, kind, group, len(connections), ",".join(touched), ",".join(sorted(over)) or "-"))

    if not rows:
        raise Unread(f"no signal net runs into or over a {arguments.master} instance")
    with open(arguments.out, "w") as stream:
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")

    print(f"nets: {counts['into']} into the tiles, {counts['over']} over them only, "
          f"{counts['clock']} clock nets left out ({len(found['NETS'])} nets in the DEF: "
          + ", ".join(f"{use} {count}" for use, count in sorted(uses.items())) + ")")
    for layer in sorted(layer_length, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        print(f"over the tiles on {layer}: {layer_nets['into', layer]} nets into, {layer_nets['over', layer]} over only, "
              f"{layer_length[layer]:.1f} um of wire")


# records of the inputs
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def recorded(records, name):
    return [value for path, value in records if path == name or path.endswith("/" + name)]


def check_inputs(arguments):
    failures = []
    build, top = arguments.build, arguments.top

    # tile views against the sums that the top's final stage recorded
    record = os.path.join(build, top, "final.sum")
    try:
        lines = open(record).read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f"{record} can't be read ({error.strerror})")
    records = [line.split("  ", 1)[::-1] for line in lines if re.match(r"[0-9a-f]{64}  ", line)]
    if not records and not failures:
        failures.append(f"{record} holds no sums")
    tile = arguments.tile
    for name in [f"{tile}/pie_tile.lef"] + [f"{tile}/pie_tile_{corner}.lib" for corner in arguments.corners]:
        path = os.path.join(build, name)
        sums = recorded(records, name)
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif not sums:
            failures.append(f"{record} records no sum of {name}")
        elif digest(path) not in sums:
            failures.append(f"{path} is not the view that the top's final stage read")

    # A sign-off extraction must come from a run that read this DEF.
    layout = os.path.join(build, top, "final.def")
    for item in arguments.spef:
        code, path = item.split("=", 1)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        if os.path.abspath(path) == os.path.abspath(os.path.join(build, top, "final.spef")):
            print(f"{code}: the flow's parasitics {path}")
            continue
        report = os.path.join(os.path.dirname(os.path.dirname(path)), "report.json")
        try:
            inputs = json.load(open(report))["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{path} has no readable sign-off report ({report}: {error})")
            continue
        sums = recorded(inputs.items(), f"{top}/final.def")
        if not sums:
            failures.append(f"{report} records no sum of {top}/final.def")
        elif os.path.isfile(layout) and digest(layout) not in sums:
            failures.append(f"{path} was extracted from another layout than {layout}")
        else:
            print(f"{code}: sign-off's parasitics {path}")
    for failure in failures:
        print(f"FAIL edge check: {failure}")
    return 1 if failures else 0


# summary of the runs
def summarize(arguments):
    limits = dict(item.split("=", 1) for item in arguments.limit)
    failed = False
    worst_overall = None
    over = {}
    over_runs = Counter()
    groups = {}
    for item in arguments.run:
        run, log, status = item.split("=", 2)
        mode = run.split("_")[0]
        limit = float(limits[mode])
        text = open(log, errors="replace").read() if os.path.isfile(log) else ""
        if status != "0" or "\nedge check done" not in text:
            reason = re.search(r"^(EDGE ERROR.*|Error.*)$", text, re.M)
            cause = "timed out" if status == "124" else (reason.group(1) if reason else f"exit {status}, see {log}")
            print(f"FAIL edge check {run}: {cause}")
            failed = True
            continue
        for spef in arguments.spef:
            warning = re.search(rf"^Warning.*{re.escape(spef)} line.*$", text, re.M)
            if warning:
                print(f"FAIL edge check {run}: the parasitics name what the netlist lacks ({warning.group(0)})")
                failed = True
        table = os.path.join(os.path.dirname(log), run, "edges.tsv")
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(table)]
        except OSError as error:
            print(f"FAIL edge check {run}: {table} can't be read ({error.strerror})")
            failed = True
            continue
        nets = [row for row in rows if row[1] != "clock"]
        if not nets or any(len(row) != 6 for row in rows):
            print(f"FAIL edge check {run}: {table} has no nets or a short row")
            failed = True
            continue
        worst = max(nets, key=lambda row: float(row[4]))
        beyond = [row for row in nets if float(row[4]) > limit]
        clocks = len(rows) - len(nets)
        print(f"{run:14s} worst edge {float(worst[4]):6.1f} ps at {worst[5]} ({worst[2]}, {worst[1]}), "
              f"{len(nets)} nets, {len(beyond)} over {limit:g} ps"
              + (f", {clocks} clock nets left out" if clocks else ""))
        if worst_overall is None or float(worst[4]) > worst_overall[0]:
            worst_overall = float(worst[4]), run
        for row in nets:
            group = row[2] if row[1] == "into" else "over only"
            nets_of, worst_of, runs_of = groups.get(group, (set(), 0.0, ""))
            nets_of.add(row[0])
            if float(row[4]) > worst_of:
                worst_of, runs_of = float(row[4]), run
            groups[group] = nets_of, worst_of, runs_of
        for row in beyond:
            over_runs[row[0]] += 1
            if row[0] not in over or float(row[4]) > float(over[row[0]][0][4]):
                over[row[0]] = row, run, limit
    with open(os.path.join(arguments.folder, "groups.rpt"), "w") as stream:
        stream.write(f"{'group':16s} {'nets':>5s} {'worst ps':>9s}  run\n")
        for group, (nets_of, worst_of, runs_of) in sorted(groups.items(), key=lambda item: -item[1][1]):
            stream.write(f"{group:16s} {len(nets_of):5d} {worst_of:9.1f}  {runs_of}\n")
    if over:
        failed = True
        ranked = sorted(over.values(), key=lambda entry: -float(entry[0][4]))
        for row, run, limit in ranked[:20]:
            print(f"FAIL edge {row[0]} ({row[2]}, {row[1]}): {float(row[4]):.1f} ps at {row[5]} in {run}, "
                  f"over {limit:g} ps in {over_runs[row[0]]} of {len(arguments.run)} runs")
        if len(ranked) > 20:
            print(f"FAIL edge: {len(ranked) - 20} more nets over the limit")
        beyond_groups = Counter(entry[0][2] if entry[0][1] == "into" else "over only" for entry in ranked)
        print("over the limit by group: "
              + ", ".join(f"{group} {count}" for group, count in beyond_groups.most_common()))
    figure = "no run" if worst_overall is None else f"worst edge {worst_overall[0]:.1f} ps ({worst_overall[1]})"
    if arguments.override:
        figure += f", limit {arguments.override} ps set by EDGE_LIMIT_PS"
    if failed:
        print(f"FAIL edge check: {figure}, {len(over)} nets over the limit, reports in {arguments.folder}")
        return 1
    print(f"PASS edge check: {figure}, limit " + ", ".join(f"{mode} {value} ps" for mode, value in limits.items())
          + f", over {len(arguments.run)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--def", dest="def_file", required=True)
    nets.add_argument("--lef", required=True)
    nets.add_argument("--tech-lef", required=True)
    nets.add_argument("--design", default="pie_top")
    nets.add_argument("--master", default="pie_tile")
    nets.add_argument("--tiles", type=int, default=8)
    nets.add_argument("--out", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--build", required=True)
    inputs.add_argument("--top", required=True)
    inputs.add_argument("--tile", default="pie_tile")
    inputs.add_argument("--corners", nargs="+", required=True)
    inputs.add_argument("--spef", nargs="+", required=True, help="CODE=PATH")
    summary = commands.add_parser("summary")
    summary.add_argument("--folder", required=True)
    summary.add_argument("--limit", nargs="+", required=True, help="MODE=PS")
    summary.add_argument("--run", nargs="+", required=True, help="RUN=LOG=STATUS")
    summary.add_argument("--spef", nargs="*", default=[])
    summary.add_argument("--override", default="")
    arguments = parser.parse_args()

    if arguments.command == "nets":
        try:
            find_nets(arguments)
        except (Unread, OSError, IndexError, ValueError) as error:
            where = arguments.def_file if isinstance(error, Unread) else "reading the layout"
            detail = "a statement ends early" if isinstance(error, IndexError) else error
            print(f"FAIL edge check: {where}: {detail}")
            return 1
        return 0
    if arguments.command == "inputs":
        return check_inputs(arguments)
    return summarize(arguments)


if __name__ == "__main__":
    sys.exit(main())
