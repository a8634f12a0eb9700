#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist, checks that they hold every scan flop of the level but the spare
flops, and writes a shift testbench for them."""

import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_g[0-9]+_")
TILE_CHAINS = 4
PATTERN_BITS = 128


def fail(message):
    print(f"FAIL scan trace: {message}")
    sys.exit(1)


def identifiers(text):
    """Net names of a port expression, most significant first, with constants as None."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for item in re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", text):
        names.append(None if "'" in item else item.lstrip("\\"))
    return names


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//.*", "", Path(path).read_text())
        header = re.search(r"\bmodule\s+(\w+)", text)
        if not header:
            fail(f"{path} holds no module")
        self.name = header.group(1)
        self.ports = {}
        for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            for name in re.split(r"\s*,\s*", names.strip()):
                self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.alias = {}
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text):
            self.alias[right.lstrip("\\")] = left.lstrip("\\")
        self.cells = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        for cell, name, body in statement.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                pins[pin] = [self.net(net) for net in identifiers(expression)] if expression.strip() else []
            self.cells[name] = (cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if net is not None:
                        self.loads[net].append((name, pin, bit))
        if not self.cells:
            fail(f"{path} holds no cells")

    def net(self, name):
        return self.alias.get(name, name)

    def pin_net(self, inst, pin, bit=0):
        nets = self.cells[inst][1].get(pin, [])
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None

    def follow(self, net, out_port):
        """The next stop of a chain: ('flop', inst), ('tile', inst, chain) or ('port',), with the inverters passed."""
        queue = deque([(net, 0, 0)])
        seen = {net}
        while queue:
            found = []
            depth = queue[0][2]
            while queue and queue[0][2] == depth:
                net, inverted, depth = queue.popleft()
                if net == out_port:
                    found.append((("port",), inverted))
                elif net.startswith("scan_out["):
                    found.append((("other port", net), inverted))
                for inst, pin, bit in self.loads[net]:
                    cell = self.cells[inst][0]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        found.append((("flop", inst), inverted))
                    elif cell == "pie_tile" and pin == "scan_in":
                        found.append((("tile", inst, bit), inverted))
                    elif pin == "A" and PASSING.match(cell):
                        after = self.pin_net(inst, "Y")
                        if after and after not in seen:
                            seen.add(after)
                            queue.append((after, inverted ^ cell.startswith(("INV", "CKINV")), depth + 1))
            if len(found) > 1:
                return "fork", found
            if found:
                return found[0]
        return None, 0

    def clock_of(self, inst):
        """The port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.pin_net(inst, "CLK")
        for _ in range(64):
            if net in self.ports:
                return net
            if net not in self.drivers:
                return None
            name = self.drivers[net]
            net = self.pin_net(name, "CLK" if self.cells[name][0].startswith("ICG") else "A")
        return None

    def index_drivers(self):
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin in ("Y", "GCLK"):
                if pins.get(pin):
                    self.drivers[pins[pin][0]] = name


def trace(netlist, chain, tile_copy, chained):
    """Walks chain from scan_in to scan_out, adding its own flops to chained. Returns (flops, inversions, clocks,
    tile hops)."""
    out_port = netlist.net(f"scan_out[{chain}]")
    net = netlist.net(f"scan_in[{chain}]")
    flops, inversions, clocks, hops = 0, 0, set(), []
    while True:
        stop, inverted = netlist.follow(net, out_port)
        if stop == "fork":
            fail(f"chain {chain} forks after {flops} flops: {[hop[0] for hop in inverted]}")
        inversions += inverted
        if stop is None:
            fail(f"chain {chain} breaks after {flops} flops")
        if stop[0] == "port":
            return flops, inversions, clocks, hops
        if stop[0] == "other port":
            fail(f"chain {chain} ends at {stop[1]} after {flops} flops")
        if stop[0] == "tile":
            tile, bit = stop[1], stop[2]
            hops.append((tile, bit))
            flops += tile_copy(tile, bit)
            net = netlist.pin_net(tile, "scan_out", bit)
        else:
            if stop[1] in chained:
                fail(f"chain {chain} reaches {stop[1]}, which is on a chain already")
            chained.add(stop[1])
            flops += 1
            inversions += 1
            clocks.add(netlist.clock_of(stop[1]))
            net = netlist.pin_net(stop[1], "QN")
        if net is None:
            fail(f"chain {chain} breaks after {flops} flops")
        if flops > 100000:
            fail(f"chain {chain} loops")


def stub_length(tile, chain):
    return 1 + TILE_CHAINS * tile + chain


def write_stub(path):
    path.write_text(f"""// Stand-in tile for scan: chain c of tile INDEX is a plain shift register of {TILE_CHAINS} * INDEX + c + 1 flops
module scan_stub_tile #(parameter int INDEX = 0) (
  input logic clk, input logic scan_en, input logic [{TILE_CHAINS - 1}:0] scan_in, output logic [{TILE_CHAINS - 1}:0] scan_out,
  input logic rst_n, input logic [2:0] tile_index, input logic [63:0] bc_data, input logic [63:0] col_data,
  input logic ctl_valid, input logic [3:0] ctl_k, input logic [3:0] ctl_row, input logic ctl_half, input logic ctl_conj,
  input logic ctl_swap, input logic ctl_capture, input logic ctl_transform, input logic ctl_pass, input logic col_valid,
  input logic [3:0] col_row, input logic [2:0] col_pair, input logic col_transposed, output logic [63:0] res_data);
  logic [63:0] shift [{TILE_CHAINS}];
  assign res_data = '0;
  for (genvar c = 0; c < {TILE_CHAINS}; c++) begin : chain
    always_ff @(posedge clk) if (scan_en) shift[c] <= {{shift[c][62:0], scan_in[c]}};
    assign scan_out[c] = shift[c][{TILE_CHAINS} * INDEX + c];
  end
endmodule
""")


def write_bench(path, netlist, chains, seed):
    rng = random.Random(seed)
    ports = []
    declarations = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "output":
            declarations.append(f"  wire {width}{name};")
        elif name not in ("clk", "fab_clk", "scan_en", "scan_in"):
            declarations.append(f"  logic {width}{name} = '0;")
        ports.append(f".{name}({name})")
    lines = ["// Scan shift bench, written by scripts/scan_chains.py", "`timescale 1ns/1ps", "module scan_tb;",
             "  logic clk = 0;", "  logic fab_clk = 0;", "  logic scan_en = 1;",
             f"  logic [{netlist.ports['scan_in'][1]}:0] scan_in = '0;", *declarations,
             f"  {netlist.name} dut ({', '.join(ports)});", "  int mismatches = 0;", "  int compared = 0;"]
    steps = []
    for clock in ("clk", "fab_clk"):
        group = [(chain, info) for chain, info in chains.items() if info["clock"] == clock]
        if not group:
            continue
        cycles = max(info["flops"] for _, info in group) + PATTERN_BITS
        for chain, info in group:
            bits = "".join(rng.choice("01") for _ in range(cycles))
            lines.append(f"  bit [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits[::-1]};")
        steps.append((clock, group, cycles))
    lines.append("  initial begin")
    for clock, group, cycles in steps:
        lines += [f"    for (int n = 0; n < {cycles}; n++) begin"]
        lines += [f"      scan_in[{chain}] = pattern_{chain}[n];" for chain, _ in group]
        lines += [f"      #5 {clock} = 1;", f"      #5 {clock} = 0;"]
        for chain, info in group:
            first = info["flops"] - 1
            lines += [f"      if (n >= {first} && n < {first + PATTERN_BITS}) begin",
                      f"        compared++;",
                      f"        if (scan_out[{chain}] !== (pattern_{chain}[n - {first}] ^ 1'b{info['inversions'] % 2})) begin",
                      f"          if (mismatches < 10) $display(\"chain {chain} bit %0d: got %b\", n - {first}, scan_out[{chain}]);",
                      "          mismatches++;", "        end", "      end"]
        lines.append("    end")
    lines += [f"    $display(\"scan shift: %0d bits compared of {PATTERN_BITS * len(chains)}, %0d mismatches\", compared, mismatches);",
              "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.index_drivers()
    if "scan_in" not in netlist.ports or netlist.ports["scan_in"][1] is None:
        fail(f"{args.netlist} has no scan_in bus")
    width = netlist.ports["scan_in"][1] + 1
    tiles = sorted(name for name, (cell, _) in netlist.cells.items() if cell == "pie_tile")
    tile_numbers = {name: int(re.search(r"(\d+)$", name).group(1)) for name in tiles}
    chains = {}
    chained = set()
    for chain in range(width):
        flops, inversions, clocks, hops = trace(netlist, chain, lambda tile, bit: stub_length(tile_numbers[tile], bit),
                                                chained)
        if tiles and chain < len(tiles) * TILE_CHAINS:
            wanted = [(f"u_tile{chain // TILE_CHAINS}", chain % TILE_CHAINS)]
            if hops != wanted:
                fail(f"chain {chain} passes {hops}, not {wanted}")
            clocks = {"clk"}
        elif hops:
            fail(f"chain {chain} passes the tiles {hops}")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} has flops on clocks {sorted(map(str, clocks))}")
        chains[chain] = {"flops": flops, "inversions": inversions, "clock": clocks.pop()}
        print(f"chain {chain}: {flops} flops on {chains[chain]['clock']}" + (f" through {hops[0][0]}" if hops else ""))

    # Every scan flop of the level's own netlist is on a chain, but the spares, which none may hold.
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in scan_flops if SPARE.match(name)}
    spares_chained = sorted(spares & chained)
    if spares_chained:
        fail(f"spare flops on the chains: {len(spares_chained)}, as {spares_chained[0]}")
    off = sorted(scan_flops - chained - spares)
    if off:
        fail(f"scan flops on no chain: {len(off)} of the level's {len(scan_flops) - len(spares)} besides the spares, "
             f"as {', '.join(off[:5])}")
    print(f"scan flops: {len(scan_flops)} in the level's own netlist, {len(chained)} on the chains, "
          f"{len(spares)} spare flops off them")

    text = Path(args.netlist).read_text()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(SL|L)\b", r"\1_R", text)
    for name, number in tile_numbers.items():
        text = re.sub(rf"\bpie_tile\s+{name}\b", f"scan_stub_tile #(.INDEX({number})) {name}", text)
    (folder / "netlist.v").write_text(text)
    if tiles:
        write_stub(folder / "stub_tile.sv")
    write_bench(folder / "scan_tb.sv", netlist, chains, args.seed)
    print(f"scan trace: {len(chains)} chains, {sum(info['flops'] for info in chains.values())} flops")


if __name__ == "__main__":
    main()
