#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's on one layout, and the routed repairs' margin that follows.

    scripts/hold_agreement.py FLOW SIGNOFF [--window 15] [--goal 5] [--tolerance PS]

FLOW lists "endpoint slack_ps" for every endpoint within --listed ps (scripts/hold_gap.tcl writes it), and
SIGNOFF is sign-off's timing/MODE/CORNER/sta.tsv for the same layout and corner.
"""

import argparse
import math
import re
import sys

BANK_DATA = r"u_bank[0-9]+\.u_macro/wd_in\[[0-9]+\]"


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not any(line.strip() for line in lines):
        raise InputError(f"{path} is empty")
    return lines


def keep_worst(slacks, endpoint, slack):
    slacks[endpoint] = min(slack, slacks.get(endpoint, slack))


def read_flow(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+)\s+(-?[0-9]+(?:\.[0-9]*)?)", line.strip())
        if not match:
            raise InputError(f"{path}:{number}: not an endpoint and a slack: {line!r}")
        keep_worst(slacks, match.group(1), float(match.group(2)))
    return slacks


# Sign-off's rows: slack, side, check, at a port, slack in ns, endpoint, startpoint
def read_signoff(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            raise InputError(f"{path}:{number}: unexpected hold row: {line!r}")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise InputError(f"{path}:{number}: slack is not a number: {fields[4]!r}")
        keep_worst(slacks, fields[5], slack)
    if not slacks:
        raise InputError(f"{path} has no hold slack")
    return slacks


def compare(flow, signoff, window, listed):
    missing = sorted(set(flow) - set(signoff))
    if missing:
        raise InputError(f"{len(missing)} endpoints of the flow have no sign-off slack, e.g. {missing[0]}")
    unlisted = sorted(end for end, slack in signoff.items() if slack < window and end not in flow)
    if unlisted:
        raise InputError(f"{len(unlisted)} endpoints under {window:g} ps at sign-off are not in the flow's list "
                         f"(over {listed:g} ps there), e.g. {unlisted[0]} at {signoff[unlisted[0]]:+.2f} ps")
    return {end: signoff[end] - slack for end, slack in flow.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--window", type=float, default=15.0, help="flow slack under which gaps count (ps)")
    parser.add_argument("--goal", type=float, default=5.0, help="hold slack that sign-off must keep (ps)")
    parser.add_argument("--listed", type=float, default=30.0, help="slack up to which FLOW lists endpoints (ps)")
    parser.add_argument("--tolerance", type=float, help="fail where a bank data input differs by more (ps)")
    parser.add_argument("--banks", default=BANK_DATA, help="the bank data inputs (regular expression)")
    parser.add_argument("--kept-margin", type=float, help="fail where the derived margin exceeds the flow's (ps)")
    options = parser.parse_args()

    try:
        flow = read_flow(options.flow)
        signoff = read_signoff(options.signoff)
        gaps = compare(flow, signoff, options.window, options.listed)
    except InputError as error:
        print(f"HOLD AGREEMENT ERROR: {error}")
        return 2

    near = {end: gap for end, gap in gaps.items() if flow[end] < options.window}
    if not near:
        print(f"HOLD AGREEMENT ERROR: no endpoint under {options.window:g} ps in the flow")
        return 2
    banks = {end: gap for end, gap in gaps.items() if re.fullmatch(options.banks, end)}
    if not banks:
        print(f"HOLD AGREEMENT ERROR: no bank data input in the flow's list")
        return 2

    worst = min(near, key=near.get)
    print(f"endpoints compared: {len(gaps)}, under {options.window:g} ps in the flow: {len(near)}")
    print(f"worst gap under {options.window:g} ps: {near[worst]:+.2f} ps at {worst} "
          f"(flow {flow[worst]:+.2f}, sign-off {signoff[worst]:+.2f})")
    print(f"{'bank data input':32} {'flow':>8} {'sign-off':>9} {'gap':>7}")
    for end in sorted(banks, key=lambda end: signoff[end])[:10]:
        print(f"{end:32} {flow[end]:+8.2f} {signoff[end]:+9.2f} {banks[end]:+7.2f}")
    largest = max(banks, key=lambda end: abs(banks[end]))
    print(f"bank data inputs: {len(banks)}, gap {min(banks.values()):+.2f} to {max(banks.values()):+.2f} ps")

    margin = math.ceil(options.goal + max(0.0, -near[worst]) - 1e-9)
    print(f"routed hold margin: {options.goal:g} + {max(0.0, -near[worst]):.2f} ps, rounded up: {margin} ps")

    failed = False
    if options.tolerance is not None and abs(banks[largest]) > options.tolerance:
        print(f"HOLD AGREEMENT FAIL: {largest} differs by {banks[largest]:+.2f} ps, over {options.tolerance:g} ps")
        failed = True
    if options.kept_margin is not None and margin > options.kept_margin:
        print(f"HOLD AGREEMENT FAIL: the gap asks for {margin} ps, over the {options.kept_margin:g} ps that the flow keeps")
        failed = True
    if failed:
        return 1
    print("HOLD AGREEMENT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
