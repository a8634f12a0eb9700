#!/usr/bin/env python3
"""Release 1.2's buffer targets against the census of each level's final layout.

python3 scripts/census_targets.py CENSUS_FOLDER, where the folder holds census_pie_tile.tsv, census_pie_top.tsv and
census_pie_top_eco1.tsv, as scripts/buffer_census.tcl writes them.
"""
import csv
import sys

# Release 1.1's census (runs, census of release 1.1): 815 hold buffers on the tile's scan paths of 1,192 in all.
TILE_SCAN_HOLD_1_1 = 815
TILE_HOLD_1_1 = 1192

TARGETS = [
    ("pie_top_eco1", "flow-added buffers and inverters", ("group_cause", "total", "all"), 6000),
    ("pie_top", "hold buffers", ("group_cause_total", "hold"), 600),
    ("pie_top_eco1", "hold buffers", ("group_cause_total", "hold"), 600),
    ("pie_tile", "hold buffers on scan paths", ("scan_hold", "all", "hold"), TILE_SCAN_HOLD_1_1 // 2),
    ("pie_tile", "hold buffers", ("group_cause_total", "hold"), TILE_HOLD_1_1 - 1),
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
    return rows


def figure(rows, key):
    if key[0] == "group_cause_total":
        values = [int(row["count"]) for row in rows if row["table"] == "group_cause" and row["cause"] == key[1]]
        if not values:
            return None
        return sum(values)
    values = [int(row["count"]) for row in rows if (row["table"], row["group"], row["cause"]) == key]
    return values[0] if len(values) == 1 else None


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: census_targets.py CENSUS_FOLDER")
    tables = {}
    failed = 0
    for level, title, key, most in TARGETS:
        rows = tables.setdefault(level, read(sys.argv[1], level))
        value = figure(rows, key)
        if value is None:
            print(f"FAIL census targets: {level} has no figure for {title}")
            failed += 1
        elif value > most:
            print(f"FAIL census targets: {level} {title} {value:,}, at most {most:,}")
            failed += 1
        else:
            print(f"pass {level} {title} {value:,}, at most {most:,}")
    if failed:
        raise SystemExit(f"FAIL census targets: {failed} of {len(TARGETS)} missed")
    print(f"PASS census targets: {len(TARGETS)} of {len(TARGETS)} met")


if __name__ == "__main__":
    main()
