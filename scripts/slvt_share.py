#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or DEF, spare cells left out, held to a limit (default 28%)."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ("final", "route", "grt", "cts", "place")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+(\\\S+|\w+)", re.M)
DEF_CELL = re.compile(r"^\s*-\s+(\S+)\s+(\w+)_ASAP7_75t_(SL|L|R)\b", re.M)
SPARE = re.compile(r"^spare_g[0-9]+_")


def latest(folder):
    """The netlist of the latest layout stage in a level's build folder."""
    for stage in STAGES:
        path = folder / f"{stage}.v"
        if path.is_file():
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="netlists, DEF files or level build folders")
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()
    failed = False
    for name in args.inputs:
        path = Path(name)
        if path.is_dir():
            path = latest(path)
        if path is None or not path.is_file():
            print(f"FAIL SLVT share {name}: no netlist")
            failed = True
            continue
        text = path.read_text()
        if path.suffix == ".def":
            text = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
            found = DEF_CELL.findall(text)
        else:
            found = [(name.lstrip("\\"), base, flavour) for base, flavour, name in NETLIST_CELL.findall(text)]
        found = [cell for cell in found if not PHYSICAL.match(cell[1])]
        cells = [(base, flavour) for name, base, flavour in found if not SPARE.match(name)]
        spares = len(found) - len(cells)
        slvt = sum(flavour == "SL" for _, flavour in cells)
        if not cells:
            print(f"FAIL SLVT share {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * slvt / len(cells)
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} SLVT share {path}: {share:.1f}% ({slvt} of {len(cells)} cells, {spares} spares left out), "
              f"limit {args.limit:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
