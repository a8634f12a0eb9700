#!/usr/bin/env python3
"""Power of a signed-off tile by unit, kind, register group, clock tree and buffer cause."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKBUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOW_BUFFERS = ("rebuffer", "split", "wire", "max_", "input", "output")

ELEMENT_UNITS = [
    ("column buffer entries", r"g_pair\[\d+\]\..*entry_q"),
    ("read select", None),
    ("operand stage", r"operand_(a|b|first|last|valid)\b"),
    ("operand row tag", r"operand_tag\b"),
    ("multiply stage 1", r"((real|imag)_(real|imag)_(high|low)|partial_(first|last|valid))\b"),
    ("multiply stage 1 row tag", r"partial_tag\b"),
    ("multiply stage 2", r"product_(real|imag|first|last|valid)\b"),
    ("multiply stage 2 row tag", r"product_tag\b"),
    ("accumulators", r"sum_(real|imag|ready)\b"),
    ("accumulator row tag", r"sum_tag\b"),
    ("rounding", r"rounded_(real|imag|ready)\b"),
    ("rounding row tag", r"rounded_tag\b"),
    ("result", r"result\b"),
]
GLOBAL_UNITS = ["clock tree", "clock gates", "hold buffers", "port buffers", "spares", "output ports", "no load"]

CAUSES = {
    "rebuffer": "buffers and inverters the flow put on nets to repair slew, load, fan-out or setup",
    "split": "buffers that split a net's loads to shorten a critical path",
    "wire": "buffers that break a long wire",
    "max": "buffers for maximum capacitance, slew or fan-out",
    "remap": "logic gates the flow re-mapped while it repaired timing (they carry logic, not buffering)",
    "hold": "delay buffers that lengthen short paths to flop D and SI pins",
    "input": "buffers between an input port and its loads",
    "output": "buffers between a driver and an output port",
    "clkbuf": "clock tree buffers above the leaves",
    "clkbuf_leaf": "clock tree buffers that drive flops and gates",
    "clkload": "dummy loads that balance the clock tree",
    "spare_g": "spare cells left for later changes, unconnected or tied",
}


def fail(message):
    sys.exit(f"tile_power: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


def read_power_table(path):
    table = {}
    with open(need(path)) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                table[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return table


def read_activity(path):
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = re.compile(r"^\s*(foreach \{objects setter\}.*|foreach object \$objects \{|set name \[string map .*\]"
                         r"|if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object .* \}|\})$")
    activity = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = setter.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    match = None
            if not match and not trailer.match(line):
                fail(f"{path}:{number}: unparsed activity line {line!r}")
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail(f"{path}: no activity on the clk port")
    return activity


def read_netlist(path):
    with open(need(path)) as source:
        text = source.read()
    body = text[text.index(";") + 1:]
    cells, drivers, loads, outputs = {}, {}, collections.defaultdict(list), set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            if head == "output":
                declared = statement.split()[-1]
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                if width:
                    low, high = sorted(map(int, width.groups()))
                    outputs.update(f"{declared}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(declared)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net and "'" not in net:
                pins[pin] = net.replace("\\", "").strip()
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads, outputs


def read_def_lengths(path, nets):
    lengths = {}
    scale, inside, current, words = 1000.0, False, None, []

    def finish():
        if current in nets:
            total, previous = 0.0, None
            routing = " ".join(words).partition("+ ROUTED")[2]
            for token in re.findall(r"\([^)]*\)|NEW|RECT|VIRTUAL|\+", routing):
                if not token.startswith("("):
                    previous = None
                    continue
                values = token[1:-1].split()
                if len(values) not in (2, 3):
                    previous = None
                    continue
                point = [previous[i] if values[i] == "*" and previous else float(values[i]) for i in (0, 1)]
                if previous:
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            lengths[current] = total / scale

    with open(need(path)) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current, words = stripped.split()[1].replace("\\", ""), []
                words.append(stripped)
                if stripped.endswith(";"):
                    finish()
                    current = None
    return lengths


def read_spef_caps(path, nets):
    names, caps, unit = {}, {}, 1.0
    with open(need(path)) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key, cap = line.split()[1:3]
                name = names.get(key, key.replace("\\", ""))
                if name in nets:
                    caps[name] = float(cap) * unit
    return caps


def group_of(flop):
    name = re.sub(r"\$_.*$", "", flop)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^spare_g\d+_", "spare_g*_", name)


def unit_of_flop(flop):
    if flop.startswith("spare_"):
        return "spares"
    match = re.match(r"^g_element\[(\d+)\]\.u_element\.(.*)$", flop)
    if not match:
        return "input registers" if re.match(r"^\w+_q(\[\d+\])?\$", flop) else "other registers"
    for unit, pattern in ELEMENT_UNITS:
        if pattern and re.match(pattern, match.group(2)):
            return f"element {match.group(1)} {unit}"
    return f"element {match.group(1)} other registers"


def family_of(name):
    if re.match(r"^_\d+_$", name):
        return "synthesis"
    if "[" in name or "$_" in name or "." in name:
        return "design"
    return re.sub(r"\d.*$", "", name).rstrip("_") or name


def rst_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return "\n".join(lines + [rule, ""])


def write_tsv(path, headers, rows):
    with open(path, "w") as sink:
        sink.write("\t".join(headers) + "\n")
        for row in rows:
            sink.write("\t".join(f"{cell:.6g}" if isinstance(cell, float) else str(cell) for cell in row) + "\n")


def uw(watts):
    return f"{watts * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label")
    args = parser.parse_args()
    folder = os.path.abspath(args.signoff)
    label = args.label or os.path.basename(folder)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # Sign-off's inputs, moved to this folder
    with open(need(f"{folder}/power/power.tcl")) as source:
        script = source.read()
    settings = dict(re.findall(r'^set ::so::(\w+) (.*)$', script, re.M))
    for key in ("here", "libs", "odb", "spef", "annotate"):
        if key not in settings:
            fail(f"power/power.tcl does not set ::so::{key}")
    root = os.path.dirname(settings["here"].strip('"'))

    def moved(path):
        return need(folder + path[len(root):] if path.startswith(root + "/") else path)

    libs = [moved(path) for path in re.findall(r'"([^"]+)"', settings["libs"])]
    odb, spef, annotate = (moved(settings[key].strip('"')) for key in ("odb", "spef", "annotate"))
    if annotate != os.path.join(folder, "activity/activity.tcl"):
        fail(f"sign-off read its activity from {annotate}, not from the folder's activity/activity.tcl")
    with open(need(f"{folder}/report.json")) as source:
        figures = json.load(source)["figures"]
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    power = read_power_table(f"{folder}/power/instances.tsv")
    activity = read_activity(annotate)
    cells, drivers, loads, output_ports = read_netlist(f"{folder}/layout/final.v")
    frequency = activity["clk"][0] / 2

    # Totals
    total = sum(row[4] for row in power.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > 1e-4 * reported:
        fail(f"instances sum {total * 1e3:.6f} mW, report.json {reported * 1e3:.6f} mW")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, such as {missing[0]}")

    flops = sorted(name for name, (cell, _) in cells.items() if FLOP.match(cell))
    gates = sorted(name for name, (cell, _) in cells.items() if GATE.match(cell))

    # Clock tree
    tree_level, region_of, gate_flops, clock_nets, tree_cells = {}, {}, collections.defaultdict(list), {}, {}
    sinks_below = collections.Counter()
    pending = [("clk", 0, None)]
    while pending:
        net, level, region = pending.pop()
        clock_nets[net] = region
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if FLOP.match(cell) and pin == "CLK" or GATE.match(cell) and pin == "CLK":
                region_of[name], tree_level[name] = region, level
                if net in drivers:
                    sinks_below[drivers[net][0]] += 1
                if region:
                    gate_flops[region].append(name)
                if GATE.match(cell):
                    pending += [(net, level, name) for pin, net in cells[name][1].items() if pin == "GCLK"]
            elif not FLOP.match(cell) and not GATE.match(cell):
                tree_cells[name] = (region, level + 1)
                pending += [(net, level + 1, region) for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
    lost = [name for name in flops + gates if name not in region_of]
    if lost:
        fail(f"{len(lost)} clock pins cannot be traced to clk, such as {lost[0]}")

    # Sign-off's session again, then the flops with D, SI and Q quiet
    environment = dict(os.environ, TILE_POWER_LIBS=" ".join(libs), TILE_POWER_ODB=odb, TILE_POWER_SPEF=spef,
                       TILE_POWER_PORTS=need(f"{folder}/power/ports.sdc"), TILE_POWER_ACTIVITY=annotate,
                       TILE_POWER_OUT=out)
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tile_power.tcl")
    with open(f"{out}/sta.log", "w") as log:
        try:
            run = subprocess.run(["openroad", "-threads", "4", "-exit", "-no_init", "-no_splash", helper],
                                 env=environment, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"the power session timed out, see {out}/sta.log")
    if run.returncode != 0 or "TILE POWER DONE" not in open(f"{out}/sta.log").read():
        fail(f"the power session failed, see {out}/sta.log")
    session = read_power_table(f"{out}/sta_power.tsv")
    quiet = read_power_table(f"{out}/sta_quiet.tsv")
    session_total = sum(row[4] for row in session.values())
    if abs(session_total - total) > 1e-4 * total:
        fail(f"the session gives {session_total * 1e3:.6f} mW, sign-off {total * 1e3:.6f} mW")
    if set(flops) != set(quiet):
        fail("the session's flops differ from the netlist's")

    # Fan-out of every data cell to the units of the first flops
    entries = {name for name in flops if unit_of_flop(name).endswith("column buffer entries")}
    sink_units = {}

    def units_of(name, stack):
        if name in sink_units:
            return sink_units[name]
        if name in stack:
            return frozenset()
        stack.add(name)
        found = set()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            if net in output_ports:
                found.add("output ports")
            for load, load_pin in loads.get(net, []):
                cell = cells[load][0]
                if FLOP.match(cell):
                    found.add(unit_of_flop(load))
                elif GATE.match(cell):
                    found.update(unit_of_flop(flop) for flop in gate_flops[load])
                elif load not in tree_cells:
                    found |= units_of(load, stack)
        stack.discard(name)
        sink_units[name] = frozenset(found)
        return sink_units[name]

    sys.setrecursionlimit(100000)
    read_cone, pending = set(), [cells[name][1].get("QN") or cells[name][1].get("Q") for name in entries]
    while pending:
        for load, _ in loads.get(pending.pop(), []):
            if load not in read_cone and not FLOP.match(cells[load][0]) and not GATE.match(cells[load][0]):
                read_cone.add(load)
                pending += [net for pin, net in cells[load][1].items() if pin in OUTPUT_PINS]

    # Unit and kind of every cell
    share = collections.defaultdict(lambda: collections.defaultdict(float))
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cell_rows, unit_map = [], {}
    for name, (cell, internal, switching, leakage, watts) in power.items():
        if name not in cells:
            if watts:
                fail(f"{name} draws power but is not in the netlist")
            continue
        family = family_of(name)
        parts = [(internal, switching, leakage, watts)]
        if name in flops:
            calm = quiet[name][1:]
            kind = ["flop clock pins", "flop data"]
            parts = [calm, tuple(whole - part for whole, part in zip(parts[0], calm))]
            units = {unit_of_flop(name): 1.0}
        elif name in gates:
            kind, units = ["clock gates"], {"clock gates": 1.0}
        elif name in tree_cells:
            kind, units = ["clock buffers and wire"], {"clock tree": 1.0}
        else:
            kind = ["hold buffers" if family == "hold" else
                    "flow's buffers" if family.startswith(FLOW_BUFFERS) else "logic"]
            own = {"hold": "hold buffers", "input": "port buffers", "output": "port buffers", "spare_g": "spares"}
            if family in own:
                units = {own[family]: 1.0}
            else:
                reached = units_of(name, set()) or {"no load"}
                if name in read_cone:
                    reached = {unit.replace("operand stage", "read select") for unit in reached}
                units = {unit: 1.0 / len(reached) for unit in reached}
        for unit, fraction in units.items():
            share[unit]["cells"] += fraction
            share[unit]["flops" if name in flops else "logic"] += fraction * watts
            share[unit]["flops_count"] += fraction if name in flops else 0
            if family.startswith(FLOW_BUFFERS):
                share[unit]["flow"] += fraction * watts
        for kind_name, part in zip(kind, parts):
            kinds[kind_name][0] += 1
            for index in range(4):
                kinds[kind_name][index + 1] += part[index]
        unit_map[name] = units
        cell_rows.append([name, cell, family, kind[0], " ".join(sorted(units)), watts])
    write_tsv(f"{out}/cells.tsv", ["instance", "cell", "family", "kind", "units", "total_w"], cell_rows)

    # Report
    report = [f"Power of {label}", "=" * len(f"Power of {label}"), "",
              f"Sign-off folder {folder}, clock period {figures.get('period_ns', 0):.5g} ns, power at TT on the "
              f"workload ({frequency / 1e9:.4g} GHz from the clk port's activity).", ""]
    write_tsv(f"{out}/total.tsv", ["source", "power_w"],
              [["instances.tsv", total], ["report.json", reported], ["session", session_total]])
    report += ["Total", "-----", "", rst_table(["Source", "mW"], [
        ["Sum of instances.tsv", f"{total * 1e3:.4f}"], ["report.json power_mw", f"{reported * 1e3:.4f}"],
        ["Session again (checked)", f"{session_total * 1e3:.4f}"],
        ["Difference %", f"{100 * (total - reported) / reported:.5f}"]])]

    elements = sorted({int(e) for e in re.findall(r"^element (\d+)", "\n".join(share), re.M)})
    order = ["input registers"] + [f"element {e} {unit}" for e in elements for unit, _ in ELEMENT_UNITS]
    order += sorted(unit for unit in share if unit not in order and unit not in GLOBAL_UNITS) + GLOBAL_UNITS
    rows = [[unit, int(round(share[unit]["flops_count"])), f"{share[unit]['cells'] - share[unit]['flops_count']:.0f}",
             uw(share[unit]["flops"]), uw(share[unit]["logic"]), uw(share[unit]["flow"]),
             uw(share[unit]["flops"] + share[unit]["logic"])] for unit in order if unit in share]
    unit_sum = sum(share[unit]["flops"] + share[unit]["logic"] for unit in share)
    if abs(unit_sum - total) > 1e-6 * total:
        fail(f"units sum to {unit_sum} W, not {total} W")
    write_tsv(f"{out}/units.tsv", ["unit", "flops", "logic_cells", "flops_w", "logic_w", "flow_buffers_w", "total_w"],
              [[row[0], row[1], row[2]] + [float(value) * 1e-6 for value in row[3:]] for row in rows])
    report += ["Power by unit", "-------------", "",
               "A flop belongs to the unit its name gives. A logic cell, the flow's buffers among them, belongs to "
               "the units of the first flops its fan-out reaches in the final netlist, and a clock gate's enable "
               "counts as the flops below the gate. A cell that reaches several units is split evenly between "
               "them. Logic between the buffer entries and the operand registers is the read select. Hold "
               "buffers, port buffers, spares, clock tree and gates stay in their own units.", "",
               rst_table(["Unit", "Flops", "Logic", "Flops uW", "Logic uW", "Flow bufs uW", "Total uW"], rows)]

    kind_order = ["flop clock pins", "flop data", "clock gates", "clock buffers and wire", "logic",
                  "flow's buffers", "hold buffers"]
    kind_sum = sum(kinds[kind][4] for kind in kind_order)
    if abs(kind_sum - total) > 1e-6 * total or set(kinds) - set(kind_order):
        fail(f"kinds sum to {kind_sum} W, not {total} W")
    leakage = sum(kinds[kind][3] for kind in kind_order)
    rows = [[kind, kinds[kind][0], uw(kinds[kind][1]), uw(kinds[kind][2]), uw(kinds[kind][3]), uw(kinds[kind][4]),
             f"{100 * kinds[kind][4] / total:.1f}"] for kind in kind_order]
    rows.append(["total", sum(kinds[kind][0] for kind in kind_order) - kinds["flop data"][0],
                 uw(sum(kinds[k][1] for k in kind_order)), uw(sum(kinds[k][2] for k in kind_order)), uw(leakage),
                 uw(kind_sum), "100.0"])
    write_tsv(f"{out}/kinds.tsv", ["kind", "cells", "internal_w", "switching_w", "leakage_w", "total_w"],
              [[kind] + kinds[kind] for kind in kind_order])
    report += ["Power by kind", "-------------", "",
               "The clock pins' part of a flop is its power in the same session with the activity of its D, SI "
               "and QN pins set to zero, and the flop data part is the rest. Leakage stays inside each kind and its "
               "own column gives the total. Input and output buffers count with the flow's buffers, and spare "
               "and re-mapped cells with logic or flops.", "",
               rst_table(["Kind", "Cells", "Internal uW", "Switching uW", "Leakage uW", "Total uW", "%"], rows)]

    # Register groups and gates
    groups = collections.defaultdict(lambda: [0, 0.0, set(), 0.0])
    for name in flops:
        output = "QN" if "QN" in cells[name][1] else "Q"
        toggles = activity.get(f"{name}.{output}", (0.0, 0.0))[0] if output in cells[name][1] else 0.0
        group = groups[group_of(name)]
        group[0] += 1
        group[1] += toggles / frequency
        group[2].add(region_of[name] is not None)
        group[3] += power[name][4]
    rows = [[name, count, toggles / count, "yes" if gated == {True} else "no" if gated == {False} else "part", watts]
            for name, (count, toggles, gated, watts) in sorted(groups.items())]
    write_tsv(f"{out}/registers.tsv", ["group", "flops", "toggles_per_cycle", "gated", "power_w"], rows)
    folded = collections.defaultdict(lambda: [0, 0.0, set(), 0.0, 0])
    for name, count, rate, gated, watts in rows:
        key = re.sub(r"g_entry\[\d+\]", "g_entry[*]", name)
        folded[key][0] += count
        folded[key][1] += rate * count
        folded[key][2].add(gated)
        folded[key][3] += watts
        folded[key][4] += 1
    report += ["Register groups", "---------------", "",
               "Toggles are the mean QN transitions per clock cycle over the group's flops. The entries of one "
               "buffer are folded into one row here and listed one by one in registers.tsv.", "",
               rst_table(["Group", "Flops", "Toggles/cycle", "Gated", "uW"],
                         [[name, count, f"{toggles / count:.4f}", "/".join(sorted(gated)), uw(watts)]
                          for name, (count, toggles, gated, watts, _) in folded.items()])]

    rows = []
    for gate in gates:
        enable = cells[gate][0], activity.get(f"{gate}.ENA")
        if enable[1] is None:
            fail(f"no activity on {gate}.ENA")
        below = [name for name in flops if region_of[name] == gate]
        rows.append([gate, enable[1][1], enable[1][0] / frequency, len(below), power[gate][4]])
    write_tsv(f"{out}/gates.tsv", ["gate", "enable_duty", "enable_toggles_per_cycle", "flops", "power_w"], rows)
    folded = collections.defaultdict(list)
    for row in rows:
        folded[re.sub(r"g_entry\[\d+\]", "g_entry[*]", row[0])].append(row)
    report += ["Clock gates", "-----------", "",
               "Enable duty is the ENA pin's duty in the activity file. Gates of one buffer are folded into one row "
               "here and listed one by one in gates.tsv.", "",
               rst_table(["Gate", "Gates", "Duty min", "Duty mean", "Duty max", "Flops", "uW"],
                         [[name, len(group), f"{min(r[1] for r in group):.4f}",
                           f"{sum(r[1] for r in group) / len(group):.4f}", f"{max(r[1] for r in group):.4f}",
                           sum(r[3] for r in group), uw(sum(r[4] for r in group))]
                          for name, group in folded.items()])]

    # Clock tree figures
    lengths = read_def_lengths(f"{folder}/layout/final.def", clock_nets)
    caps = read_spef_caps(spef, clock_nets)
    leaves = [sinks_below[name] for name in tree_cells if sinks_below[name]]
    levels = [tree_level[name] for name in flops]
    ungated = [name for name in tree_cells if tree_cells[name][0] is None]
    gated = [name for name in tree_cells if tree_cells[name][0] is not None]
    free_flops = [name for name in flops if region_of[name] is None]
    held_flops = [name for name in flops if region_of[name] is not None]
    clock_pin = {name: quiet[name][4] for name in flops}
    rows = [["buffers and inverters", len(tree_cells)],
            ["levels to flops (min/max)", f"{min(levels)}/{max(levels)}"],
            ["leaf buffers", len(leaves)],
            ["sinks per leaf (min/mean/max)",
             f"{min(leaves)}/{sum(leaves) / len(leaves):.1f}/{max(leaves)}" if leaves else "-"],
            ["clock nets (routed)", f"{len(clock_nets)} ({len(lengths)})"],
            ["clock wire um", f"{sum(lengths.values()):.1f}"],
            ["clock wire pF (SPEF)", f"{sum(caps.values()):.4f}" if caps else "not found"],
            ["every cycle: buffers uW", uw(sum(power[n][4] for n in ungated))],
            [f"every cycle: clock pins of {len(free_flops)} flops uW", uw(sum(clock_pin[n] for n in free_flops))],
            [f"gates ({len(gates)}) uW", uw(sum(power[n][4] for n in gates))],
            [f"below gates: buffers ({len(gated)}) uW", uw(sum(power[n][4] for n in gated))],
            [f"below gates: clock pins of {len(held_flops)} flops uW", uw(sum(clock_pin[n] for n in held_flops))]]
    write_tsv(f"{out}/clock.tsv", ["figure", "value"], rows)
    write_tsv(f"{out}/clock_nets.tsv", ["net", "below_gate", "wire_um", "wire_pf"],
              [[net, region or "", lengths.get(net, 0.0), caps.get(net, 0.0)] for net, region in clock_nets.items()])
    report += ["Clock tree", "----------", "",
               "Buffer power includes the wire each buffer drives, and the gates' power includes their own "
               "output nets. The clk port's own net is driven from outside and draws no power here.", "",
               rst_table(["Figure", "Value"], rows)]

    # Buffers by cause and by net
    census = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, pins) in cells.items():
        family = family_of(name)
        if family in ("synthesis", "design"):
            continue
        entry = census[family]
        entry["cells"] += 1
        entry["buffers" if BUFFER.match(cell) else "inverters" if INVERTER.match(cell) else "logic"] += 1
        ins = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        outs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        entry["from port"] += any(net not in drivers for net in ins)
        entry["to port"] += any(net in output_ports for net in outs)
        entry["to flop D/SI"] += any(FLOP.match(cells[l][0]) and p in ("D", "SI") for n in outs for l, p in loads[n])
        entry["clock"] += name in tree_cells
        entry["uW"] += power[name][4] * 1e6
    columns = ["cells", "buffers", "inverters", "logic", "from port", "to port", "to flop D/SI", "clock", "uW"]
    rows = [[family] + [f"{census[family][c]:.1f}" if c == "uW" else census[family][c] for c in columns]
            for family in sorted(census)]
    write_tsv(f"{out}/causes.tsv", ["prefix"] + columns + ["meaning"],
              [row + [CAUSES.get(row[0], "unknown")] for row in rows])
    report += ["Cells the flow added", "--------------------", "",
               "Cells are grouped by instance name prefix. Counts of cells driven by a port, driving a port or "
               "a flop's D or SI pin, or on the clock tree show what each prefix does.", "",
               rst_table(["Prefix", "Cells", "Buffers", "Inverters", "Logic", "From port", "To port", "To flop D/SI",
                          "Clock", "uW"], rows),
               rst_table(["Prefix", "Meaning"], [[row[0], CAUSES.get(row[0], "unknown")] for row in rows])]

    takers = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        family = family_of(name)
        if not (family == "hold" or family.startswith(FLOW_BUFFERS)) or name in tree_cells:
            continue
        net = next(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        while net in drivers and (family_of(drivers[net][0]) == "hold" or
                                  family_of(drivers[net][0]).startswith(FLOW_BUFFERS)):
            net = next(n for p, n in cells[drivers[net][0]][1].items() if p not in OUTPUT_PINS)
        source = drivers.get(net)
        key = (f"port {net}" if source is None else
               f"{group_of(source[0])} (register)" if FLOP.match(cells[source[0]][0]) else
               f"{net} (logic of {', '.join(sorted(unit_map.get(source[0], {'no unit': 1})))})")
        takers[key][0] += 1
        takers[key][1] += power[name][4]
    rows = sorted(takers.items(), key=lambda item: -item[1][1])
    write_tsv(f"{out}/buffer_nets.tsv", ["original_net", "buffers", "power_w"], [[k, n, w] for k, (n, w) in rows])
    report += ["Nets that take the most buffer power", "------------------------------------", "",
               "The flow's and hold buffers are traced back through each other to the original driver, named by "
               "its register group, its port or its net.", "",
               rst_table(["Original net", "Buffers", "uW"], [[k, n, uw(w)] for k, (n, w) in rows[:15]])]

    with open(f"{out}/report.rst", "w") as sink:
        sink.write("\n".join(report))
    print(f"tile_power: {label} {total * 1e3:.4f} mW, report in {out}/report.rst")


if __name__ == "__main__":
    main()
