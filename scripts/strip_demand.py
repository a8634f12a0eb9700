#!/usr/bin/env python3
"""Routing demand at the shuffle's centre of pie_top, from the files that flow/pie_top/strip.tcl writes.

Reads FOLDER/gcells.csv, FOLDER/pins.csv, FOLDER/segments.txt (if the route was fresh) and FOLDER/strip.log
or the stage's log (the router's last tightest area and gcell edges over capacity), and writes FOLDER/strip.json and a text report on stdout:
  - capacity and usage per layer (and so direction) in the strip between the bank columns: its whole length, the
    centre (y 144 to 170 um), the router's tightest area and the ten fullest gcells;
  - the nets that cross the middle of the strip (y = 153.5 and 165 um), by class and by layer;
  - the nets through the router's tightest area, by class;
  - cells and pins in the 10 x 8 um around the tightest area;
  - capacity and usage in the 4.32 um gap between each tile column and its bank column;
  - the vertical layers' use in the strip in bands of 10 um over the stack.
The strip, the stack and the gaps are taken from the banks' and tiles' places (FOLDER/macros.csv) where the folder
has them.
Nets are classed by their connections, read from the database: where they start (bank read data registers, tile
outputs, other registers, ports) and where they end (bank write data and request registers, tile operand pins,
other registers), through any depth of logic.
Any missing file, unparsed line or empty result is an error.
"""

import argparse
import collections
import csv
import json
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|pie_tile|PORT)")


def die(message):
    print(f"strip_demand: {message}", file=sys.stderr)
    sys.exit(1)


def read_gcells(path):
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["layer"], int(row["ix"]), int(row["iy"]))
            cells[key] = (float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["capacity"]), float(row["usage"]))
    if not cells:
        die(f"{path} holds no gcell")
    return cells


def read_pins(path):
    nets = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            nets[row["net"]].append(row)
    if not nets:
        die(f"{path} holds no net")
    return nets


def read_segments(path, units):
    routes = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        index += 1
        if not name:
            continue
        if lines[index].strip() != "(":
            die(f"{path}: no '(' after net {name}")
        index += 1
        segments = []
        while lines[index].strip() != ")":
            fields = lines[index].split()
            if len(fields) != 6:
                die(f"{path}: unparsed line {lines[index]!r}")
            x0, y0, x1, y1 = (int(fields[i]) / units for i in (0, 1, 3, 4))
            segments.append((x0, y0, fields[2], x1, y1, fields[5]))
            index += 1
        index += 1
        routes[name] = segments
    if not routes:
        die(f"{path} holds no route")
    return routes


def classify(nets):
    """Class of each signal net by where its paths start and end."""
    driver = {}
    inputs_of = collections.defaultdict(list)   # instance -> input nets
    outputs_of = collections.defaultdict(list)  # instance -> output nets
    for net, pins in nets.items():
        for pin in pins:
            is_port = pin["instance"] == "PORT"
            drives = (pin["direction"] == "OUTPUT") != is_port
            if pin["direction"] == "INOUT":
                continue
            if drives:
                driver[net] = pin
                if not is_port:
                    outputs_of[pin["instance"]].append(net)
            elif not is_port:
                inputs_of[pin["instance"]].append(net)

    def start_of(pin):
        inst, master, name = pin["instance"], pin["master"], pin["pin"]
        if inst == "PORT":
            return "port " + re.sub(r"\[.*", "", name)
        if master.startswith("pie_tile"):
            return "tile " + re.sub(r"\[.*", "", name)
        if re.match(r"u_bank\d\.read_data", inst):
            return "bank read data"
        if master.startswith("fakeram"):
            return "bank macro"
        return "register " + inst.rsplit(".", 1)[0] if "." in inst else "register top"

    def end_of(pin):
        inst, master, name = pin["instance"], pin["master"], pin["pin"]
        if inst == "PORT":
            return "port " + re.sub(r"\[.*", "", name)
        if master.startswith("pie_tile"):
            return "tile " + re.sub(r"\[.*", "", name)
        if name in ("CLK", "clk", "GCLK"):
            return "clock pin"
        if name == "SE":
            return "scan enable pin"
        if name == "SI":
            return "scan in pin"
        if master.startswith("fakeram"):
            return "bank macro"
        if re.match(r"u_bank\d\.data_q", inst):
            return "bank write data"
        if re.match(r"u_bank\d\.", inst):
            return "bank request"
        return "register " + inst.split(".")[0]

    starts = {}
    ends = {}
    sys.setrecursionlimit(100000)

    def net_starts(net):
        if net in starts:
            return starts[net]
        starts[net] = frozenset()
        pin = driver.get(net)
        if pin is None:
            result = frozenset(["undriven"])
        elif pin["instance"] == "PORT" or SEQUENTIAL.match(pin["master"]):
            result = frozenset([start_of(pin)])
        else:
            result = frozenset()
            for source in inputs_of[pin["instance"]]:
                result |= net_starts(source)
            if not result:
                result = frozenset(["constant"])
        starts[net] = result
        return result

    def net_ends(net):
        if net in ends:
            return ends[net]
        ends[net] = frozenset()
        result = frozenset()
        for pin in nets[net]:
            if pin is driver.get(net) or pin["direction"] == "INOUT":
                continue
            if pin["instance"] == "PORT" or SEQUENTIAL.match(pin["master"]):
                result |= {end_of(pin)}
            else:
                for sink in outputs_of[pin["instance"]]:
                    result |= net_ends(sink)
        ends[net] = result
        return result

    classes = {}
    for net, pins in nets.items():
        s = net_starts(net)
        e = net_ends(net)
        direct = {end_of(p) for p in pins if p is not driver.get(net) and p["direction"] != "INOUT"
                  and (p["instance"] == "PORT" or SEQUENTIAL.match(p["master"]))}
        if pins[0]["type"] == "CLOCK" or "clock pin" in e:
            cls = "clock"
        elif e <= {"scan enable pin"} and any("scan_en" in x for x in s):
            cls = "scan enable"
        elif e <= {"scan in pin", "port scan_out", "tile scan_in"}:
            cls = "scan chain"
        elif "bank write data" in direct:
            cls = "write data into the banks"
        elif "bank write data" in e and any(x.startswith("tile res_data") for x in s):
            cls = "result words"
        elif "bank write data" in e and s <= {"register u_sequencer", "register top"}:
            cls = "write select controls"
        elif "bank write data" in e:
            cls = "write source words (loader, port)"
        elif "bank read data" in s and s == {"bank read data"}:
            cls = "bank read data"
        elif "bank read data" in s and (e & {"tile bc_data", "tile col_data"}):
            cls = "broadcast and column words"
        elif "bank read data" in s:
            cls = "drain words"
        elif e & {"tile bc_data", "tile col_data"} or (e and all(x.startswith("register u_coef_port") for x in e)
                                                          and s <= {"register u_sequencer", "register top"}):
            cls = "read select controls"
        elif e and e <= {"bank request", "bank macro"}:
            cls = "bank requests"
        elif e and all(x.startswith("tile ") for x in e):
            cls = "tile controls"
        else:
            cls = "other"
        classes[net] = cls
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--strip", nargs=2, type=float, default=[90.59, 114.07], metavar=("X0", "X1"))
    parser.add_argument("--stack", nargs=2, type=float, default=[66.4, 240.9], metavar=("Y0", "Y1"))
    parser.add_argument("--centre", nargs=2, type=float, default=[144.0, 170.0], metavar=("Y0", "Y1"))
    parser.add_argument("--middles", nargs="+", type=float, default=[153.5, 165.0])
    parser.add_argument("--gaps", nargs=4, type=float, default=[69.55, 73.87, 130.79, 135.11],
                        metavar=("W0", "W1", "E0", "E1"))
    parser.add_argument("--band", type=float, default=10.0, help="height of the bands of the strip's profile (um)")
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--log", help="the log whose last tightest area counts (default FOLDER/strip.log)")
    args = parser.parse_args()
    folder = args.folder

    gcells = read_gcells(f"{folder}/gcells.csv")
    nets = read_pins(f"{folder}/pins.csv")
    try:
        routes = read_segments(f"{folder}/segments.txt", args.units)
    except FileNotFoundError:
        routes = None
    try:
        with open(args.log or f"{folder}/strip.log") as handle:
            log = handle.read()
    except OSError as error:
        die(f"can't read the log: {error}")
    found = re.findall(r"Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%", log)
    if not found:
        die("the log has no tightest area")
    tight = tuple(float(v) for v in found[-1][:4])
    tight_pct = int(found[-1][4])
    overflow = re.findall(r"(\d+) gcell edges exceed the adjusted capacity", log)
    report = {"tightest_area": {"box": tight, "percent": tight_pct},
              "edges_over": int(overflow[-1]) if overflow else 0}

    def inside(box, x0, x1, y0, y1):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return x0 <= cx <= x1 and y0 <= cy <= y1

    def table(x0, x1, y0, y1):
        rows = {}
        for layer in LAYERS:
            cap = use = 0.0
            full = 0
            count = 0
            for (name, _, _), box in gcells.items():
                if name == layer and inside(box, x0, x1, y0, y1):
                    cap += box[4]
                    use += box[5]
                    count += 1
                    if box[5] >= box[4] and box[4] > 0:
                        full += 1
            rows[layer] = {"direction": DIRECTION[layer], "capacity": cap, "usage": use,
                           "percent": round(100 * use / cap, 1) if cap else None, "gcells": count,
                           "gcells_full": full}
        if not any(r["gcells"] for r in rows.values()):
            die(f"no gcell in x {x0}..{x1}, y {y0}..{y1}")
        return rows

    # the strip, the stack and the gaps from the banks' and tiles' places, where the folder has them
    try:
        with open(f"{folder}/macros.csv") as handle:
            macros = list(csv.DictReader(handle))
    except FileNotFoundError:
        macros = []
    banks = [m for m in macros if m["master"].startswith("fakeram")]
    tiles = [m for m in macros if m["master"].startswith("pie_tile")]
    if macros and (len(banks) != 8 or len(tiles) != 8):
        die(f"macros.csv has {len(banks)} banks and {len(tiles)} tiles, not 8 and 8")
    if banks:
        middle = sum(float(m["x0"]) + float(m["x1"]) for m in banks) / 16
        west = [m for m in banks if float(m["x1"]) < middle]
        east = [m for m in banks if float(m["x0"]) > middle]
        args.strip = [max(float(m["x1"]) for m in west), min(float(m["x0"]) for m in east)]
        args.stack = [min(float(m["y0"]) for m in banks), max(float(m["y1"]) for m in banks)]
        tile_west = max(float(m["x1"]) for m in tiles if float(m["x1"]) < middle)
        tile_east = min(float(m["x0"]) for m in tiles if float(m["x0"]) > middle)
        args.gaps = [tile_west, min(float(m["x0"]) for m in west), max(float(m["x1"]) for m in east), tile_east]
    report["geometry"] = {"strip": args.strip, "stack": args.stack, "gaps": args.gaps}
    sx0, sx1 = args.strip

    # the vertical layers' use in the strip, band by band over the stack
    bands = []
    y = args.stack[0]
    while y < args.stack[1] - 1e-6:
        top = min(y + args.band, args.stack[1])
        cap = use = 0.0
        for (layer, _, _), box in gcells.items():
            if DIRECTION[layer] == "V" and inside(box, sx0, sx1, y, top):
                cap += box[4]
                use += box[5]
        if cap:
            bands.append({"y": [round(y, 2), round(top, 2)], "percent": round(100 * use / cap, 1)})
        y = top
    report["vertical_bands"] = bands
    report["strip_whole"] = table(sx0, sx1, *args.stack)
    report["strip_centre"] = table(sx0, sx1, *args.centre)
    # An ECO stage that routes a few short nets again can leave the router's tightest area at 0% outside the
    # written column, and then there is nothing to tabulate there.
    if tight_pct == 0 and not any(inside(box, tight[0], tight[2], tight[1], tight[3]) for box in gcells.values()):
        report["tightest_gcells"] = None
    else:
        report["tightest_gcells"] = table(tight[0], tight[2], tight[1], tight[3])
    report["gap_west"] = table(args.gaps[0], args.gaps[1], *args.stack)
    report["gap_east"] = table(args.gaps[2], args.gaps[3], *args.stack)

    # fullest gcells of the strip, by the sum over layers
    per_cell = collections.defaultdict(lambda: [0.0, 0.0, None])
    for (layer, ix, iy), box in gcells.items():
        if inside(box, sx0, sx1, *args.stack):
            entry = per_cell[(ix, iy)]
            entry[0] += box[4]
            entry[1] += box[5]
            entry[2] = box[:4]
    fullest = sorted(per_cell.items(), key=lambda kv: -(kv[1][1] / kv[1][0] if kv[1][0] else 0))[:10]
    report["fullest_gcells"] = [{"box": v[2], "capacity": v[0], "usage": v[1],
                                 "percent": round(100 * v[1] / v[0], 1)} for _, v in fullest]
    # gap: the fullest gcell on each side
    for side in ("gap_west", "gap_east"):
        g0, g1 = (args.gaps[0], args.gaps[1]) if side == "gap_west" else (args.gaps[2], args.gaps[3])
        worst = 0.0
        for (layer, ix, iy), box in gcells.items():
            if inside(box, g0, g1, *args.stack) and box[4] > 0:
                worst = max(worst, box[5] / box[4])
        report[side + "_fullest_layer_gcell_percent"] = round(100 * worst, 1)

    classes = classify(nets)
    census = collections.Counter(classes.values())
    report["net_classes"] = dict(census)

    if routes is not None:
        crossings = {}
        for y in args.middles:
            by_class = collections.Counter()
            by_layer = collections.Counter()
            across = 0
            for net, segments in routes.items():
                hit = wide = False
                for x0, y0, l0, x1, y1, l1 in segments:
                    if l0 == l1 and x0 == x1 and min(y0, y1) < y < max(y0, y1):
                        if sx0 <= x0 <= sx1:
                            by_layer[l0] += 1
                            hit = True
                        if args.gaps[1] - 1.0 <= x0 <= args.gaps[2] + 1.0:
                            wide = True
                if hit:
                    by_class[classes.get(net, "unknown")] += 1
                across += wide
            crossings[str(y)] = {"nets": sum(by_class.values()), "by_class": dict(by_class),
                                 "by_layer": dict(by_layer), "nets_across_bank_columns": across}
        report["crossings"] = crossings
        through = collections.Counter()
        tx0, ty0, tx1, ty1 = tight
        for net, segments in routes.items():
            for x0, y0, l0, x1, y1, l1 in segments:
                if (max(min(x0, x1), tx0) <= min(max(x0, x1), tx1) and
                        max(min(y0, y1), ty0) <= min(max(y0, y1), ty1)):
                    through[classes.get(net, "unknown")] += 1
                    break
        report["through_tightest"] = {"nets": sum(through.values()), "by_class": dict(through)}

    # cells and pins in the 10 x 8 um around the tightest area
    cx, cy = (tight[0] + tight[2]) / 2, (tight[1] + tight[3]) / 2
    wx0, wx1, wy0, wy1 = cx - 5, cx + 5, cy - 4, cy + 4
    masters = {}
    pin_count = 0
    for net, pins in nets.items():
        for pin in pins:
            if pin["instance"] in ("PORT",) or pin["master"].startswith(("fakeram", "pie_tile")):
                continue
            x, y = float(pin["x"]), float(pin["y"])
            if wx0 <= x <= wx1 and wy0 <= y <= wy1:
                masters[pin["instance"]] = re.sub(r"_ASAP7.*", "", pin["master"])
                pin_count += 1
    kinds = collections.Counter(masters.values())
    report["centre_window"] = {"box": [wx0, wy0, wx1, wy1], "cells": len(masters), "signal_pins": pin_count,
                               "pins_per_um2": round(pin_count / 80.0, 2),
                               "wide_and_or": sum(n for k, n in kinds.items()
                                                  if re.match(r"^(OA|AO)(33|332|331|333|2222|222)", k)),
                               "masters": dict(kinds.most_common(12))}

    with open(f"{folder}/strip.json", "w") as handle:
        json.dump(report, handle, indent=1)

    def print_table(title, rows):
        print(title)
        print("  layer dir   capacity    usage     use%   gcells  full")
        for layer, r in rows.items():
            pct = "-" if r["percent"] is None else f"{r['percent']:.1f}"
            print(f"  {layer:5} {r['direction']:3} {r['capacity']:9.0f} {r['usage']:9.0f} {pct:>7} {r['gcells']:7} "
                  f"{r['gcells_full']:5}")

    print(f"tightest area {tight} at {tight_pct}%; gcell edges over: {report['edges_over']}")
    print_table(f"strip x {sx0:.2f}..{sx1:.2f}, whole stack y {args.stack[0]:.2f}..{args.stack[1]:.2f}",
                report["strip_whole"])
    print_table(f"strip centre y {args.centre[0]}..{args.centre[1]}", report["strip_centre"])
    if report["tightest_gcells"] is None:
        print("router's tightest area\n  outside the written column, at 0%")
    else:
        print_table("router's tightest area", report["tightest_gcells"])
    print_table("gap west", report["gap_west"])
    print_table("gap east", report["gap_east"])
    print(f"gap fullest layer-gcell: west {report['gap_west_fullest_layer_gcell_percent']}%, "
          f"east {report['gap_east_fullest_layer_gcell_percent']}%")
    print("vertical layers (M3, M5, M7) in the strip, band by band from the stack's south end:")
    print("  " + ", ".join(f"{b['y'][0]:.0f}-{b['y'][1]:.0f}: {b['percent']:.0f}%" for b in bands))
    print("fullest strip gcells (all layers):")
    for f in report["fullest_gcells"]:
        print(f"  {f['box']} {f['usage']:.0f}/{f['capacity']:.0f} = {f['percent']}%")
    print("net classes:", dict(census.most_common()))
    if routes is not None:
        for y, c in report["crossings"].items():
            print(f"nets crossing y = {y} in the strip: {c['nets']} (over the bank columns and the strip: "
                  f"{c['nets_across_bank_columns']})")
            for k, n in sorted(c["by_class"].items(), key=lambda kv: -kv[1]):
                print(f"  {n:5}  {k}")
            print(f"  by layer (segments): {dict(sorted(c['by_layer'].items()))}")
        t = report["through_tightest"]
        print(f"nets through the tightest area: {t['nets']}")
        for k, n in sorted(t["by_class"].items(), key=lambda kv: -kv[1]):
            print(f"  {n:5}  {k}")
    w = report["centre_window"]
    print(f"centre window {w['box']}: {w['cells']} cells, {w['signal_pins']} signal pins "
          f"({w['pins_per_um2']} per um2), {w['wide_and_or']} wide AND-OR cells; {w['masters']}")


if __name__ == "__main__":
    main()
