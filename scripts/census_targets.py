#!/usr/bin/env python3
"""Release 1.2's buffer targets against the census of each level's final layout, spare cells left out.

python3 scripts/census_targets.py CENSUS_FOLDER, where the folder holds census_LEVEL.tsv of pie_tile and pie_top
and the levels' buffer tables, as scripts/buffer_census.tcl writes them. With
--grade GRADE the folder holds those of pie_tile_GRADE and pie_top_GRADE, which are held to the grade's targets.
"""
import argparse
import csv
import re
import sys

# Release 1.1's census (runs, census of release 1.1): 815 hold buffers on the tile's scan paths of 1,192 in all.
TILE_SCAN_HOLD_1_1 = 815
TILE_HOLD_1_1 = 1192

SPARE = re.compile(r"^spare_g[0-9]+_")

TARGETS = [
    ("pie_top", "flow-added buffers and inverters", ("group_cause", "total", "all"), 6000),
    ("pie_top", "hold buffers", ("group_cause_total", "hold"), 600),
    ("pie_tile", "hold buffers on scan paths", ("scan_hold", "all", "hold"), TILE_SCAN_HOLD_1_1 // 2),
    ("pie_tile", "hold buffers", ("group_cause_total", "hold"), TILE_HOLD_1_1 - 1),
]

# A speed grade keeps the two targets that the period does not move: the top's flow-added buffers, which the layout
# tool's own edge cures once drove to 9,939, and the tile's hold buffers on scan paths, whose chains follow the clock
# gates as in the release. The hold buffers in all are only reported, since the grade's clock skew on capture
# registers trades hold buffers for setup by design.
GRADE_TARGETS = [
    ("pie_top_{grade}", "flow-added buffers and inverters", ("group_cause", "total", "all"), 6000),
    ("pie_tile_{grade}", "hold buffers on scan paths", ("scan_hold", "all", "hold"), TILE_SCAN_HOLD_1_1 // 2),
]
GRADE_COUNTS = [
    ("pie_top_{grade}", "hold buffers", ("group_cause_total", "hold")),
    ("pie_tile_{grade}", "flow-added buffers and inverters", ("group_cause", "total", "all")),
    ("pie_tile_{grade}", "hold buffers", ("group_cause_total", "hold")),
]


def read(folder, level):
    path = f"{folder}/census_{level}.tsv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"FAIL census targets: {path} can't be read ({error.strerror})")
    if not rows or set(rows[0]) != {"level", "table", "group", "cause", "count", "area_um2", "power_mw"}:
        raise SystemExit(f"FAIL census targets: {path} is not a census table")
    for row in rows:
        if row["level"] != level or not row["count"].isdigit():
            raise SystemExit(f"FAIL census targets: {path} has a line that can't be read: {row}")
    check_spares(folder, level, rows)
    return rows


def check_spares(folder, level, rows):
    """The census counts the spares apart, and none of them among the flow's buffers."""
    spares = {(row["group"], row["cause"]): int(row["count"]) for row in rows if row["table"] == "spares"}
    total = spares.pop(("all", "all"), None)
    if not total or sum(spares.values()) != total:
        raise SystemExit(f"FAIL census targets: {folder}/census_{level}.tsv has no spare count, or one whose kinds "
                         f"do not add up")
    path = f"{folder}/buffers.csv" if level == "pie_top" else f"{folder}/{level}/buffers.csv"
    try:
        with open(path, newline="") as stream:
            names = [row["name"] for row in csv.DictReader(stream)]
    except (OSError, KeyError) as error:
        raise SystemExit(f"FAIL census targets: {path} can't be read ({error})")
    counted = [name for name in names if SPARE.match(name)]
    if counted:
        raise SystemExit(f"FAIL census targets: {level} counts {len(counted)} spare cells as flow-added buffers, "
                         f"as {counted[0]}")
    buffers = figure(rows, ("group_cause", "total", "all"))
    if buffers is not None and buffers != len(names):
        raise SystemExit(f"FAIL census targets: {level} gives {buffers} flow-added buffers, and {path} lists "
                         f"{len(names)}")
    kinds = {kind for kind, _ in spares}
    used = {kind: count for (kind, state), count in sorted(spares.items()) if state == "used"}
    print(f"{level} spares: {total} of {len(kinds)} kinds, none among the buffers; {sum(used.values())} in use"
          + (f" ({', '.join(f'{kind} {count}' for kind, count in used.items())})" if used else ""))


def figure(rows, key):
    if key[0] == "group_cause_total":
        values = [int(row["count"]) for row in rows if row["table"] == "group_cause" and row["cause"] == key[1]]
        if not values:
            return None
        return sum(values)
    values = [int(row["count"]) for row in rows if (row["table"], row["group"], row["cause"]) == key]
    return values[0] if len(values) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--grade", help="a speed grade, such as 1250")
    args = parser.parse_args()
    targets, counts = TARGETS, []
    if args.grade:
        if not re.fullmatch(r"[0-9]+", args.grade):
            raise SystemExit(f"FAIL census targets: {args.grade} is not a speed grade")
        targets = [(level.format(grade=args.grade), *rest) for level, *rest in GRADE_TARGETS]
        counts = [(level.format(grade=args.grade), *rest) for level, *rest in GRADE_COUNTS]
    levels = dict.fromkeys(level for level, *_ in targets + counts)
    tables = {level: read(args.folder, level) for level in levels}
    failed = 0
    for level, title, key in counts:
        value = figure(tables[level], key)
        if value is None:
            print(f"FAIL census targets: {level} has no figure for {title}")
            failed += 1
        else:
            print(f"count {level} {title} {value:,}, no target")
    for level, title, key, most in targets:
        value = figure(tables[level], key)
        if value is None:
            print(f"FAIL census targets: {level} has no figure for {title}")
            failed += 1
        elif value > most:
            print(f"FAIL census targets: {level} {title} {value:,}, at most {most:,}")
            failed += 1
        else:
            print(f"pass {level} {title} {value:,}, at most {most:,}")
    if failed:
        raise SystemExit(f"FAIL census targets: {failed} of {len(targets) + len(counts)} missed")
    print(f"PASS census targets: {len(targets)} of {len(targets)} met")


if __name__ == "__main__":
    main()
