#!/usr/bin/env python3
"""Static IR drop of the top and the tile from their sign-off reports, held to 2%, 1% and 3% together."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

LIMITS = {"pie_top": 2.0, "pie_tile": 1.0}
TOTAL_LIMIT = 3.0


def drop(level, folder):
    """The level's ir_drop_pct, or a reason why there is none."""
    path = Path(folder) / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read ({error})"
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        return None, f"{path} has no ir_drop_pct (the ir check: {report.get('checks', {}).get('ir', {}).get('status', 'not run')})"
    # A figure of an older layout than the one in the build folder is not this layout's.
    for name, digest in report.get("inputs", {}).items():
        if name.endswith((".def", ".odb", ".gds")) and Path(name).is_file():
            if hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest:
                return None, f"{path} is older than {name}"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--top", default="pie_top", help="sign-off run of the top, or of an ECO top")
    parser.add_argument("--tile", default="pie_tile", help="sign-off run of the tile, or of a speed grade's tile")
    args = parser.parse_args()
    drops = {}
    for level, limit in LIMITS.items():
        run = args.top if level == "pie_top" else args.tile
        value, reason = drop(run, args.reports)
        if reason:
            print(f"FAIL IR drop {run}: {reason}")
            continue
        drops[level] = value
        print(f"{'PASS' if value <= limit else 'FAIL'} IR drop {run}: {value:.3f}% (limit {limit:g}%)")
    if len(drops) < len(LIMITS):
        print("FAIL IR drop sum: not every level has a figure")
        sys.exit(1)
    total = sum(drops.values())
    failed = total > TOTAL_LIMIT or any(drops[level] > limit for level, limit in LIMITS.items())
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} IR drop sum: top {drops['pie_top']:.3f}% + tile {drops['pie_tile']:.3f}% = {total:.3f}% (limit {TOTAL_LIMIT:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
