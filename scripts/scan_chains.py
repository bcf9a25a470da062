#!/usr/bin/env python3
"""Scan chains of a routed netlist of tma, traced from the scan ports and written as CSV; exit 2 on a read error."""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

FIELDS = ["chain", "scan_in", "scan_out", "length", "first_flip_flop", "last_flip_flop", "inverting",
          "inversions", "clock_nets", "clock_changes", "clock_net_names"]


class ReadError(Exception):
    pass


def plain(name):
    """A netlist identifier without the escape of an escaped name."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells of a flat netlist: instance -> (cell, {pin: net}), and the loads of each net."""

    def __init__(self, path):
        self.path = Path(path)
        self.cells = {}
        self.loads = {}
        self.ports = {}
        self.alias = {}
        text = COMMENT.sub("", self.path.read_text())
        body = re.search(r"\bmodule\s+tma\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise ReadError(f"{path}: no module tma")

        for statement in body.group(1).split(";"):
            if not statement.strip():
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                for name in names.split(","):
                    if high is None:
                        self.ports[plain(name)] = direction
                        continue
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        self.ports[f"{plain(name)}[{bit}]"] = direction
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.join(plain(assign.group(1)), plain(assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("wire", "input", "output", "inout"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(instance.group(3)) if net.strip()}
            self.cells[plain(instance.group(2))] = (instance.group(1), pins)

        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.net(net)
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(pins[pin], []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(self.net(port), []).append((None, port))
        if not self.cells:
            raise ReadError(f"{path}: no cells")

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def bus_bits(netlist, name):
    bits = [port for port in netlist.ports if port.startswith(name + "[")]
    return sorted(bits, key=lambda port: int(port[len(name) + 1:-1]))


def next_stop(netlist, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the
    inverters passed on the way to each."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inverters = pending.pop()
        for name, pin in netlist.loads.get(current, []):
            if name is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverters))
                continue
            cell, pins = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverters))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                following = pins["Y"]
                if following not in seen:
                    seen.add(following)
                    pending.append((following, inverters + (1 if INVERTER.match(cell) else 0)))
    return found


def trace(netlist):
    """Each chain from its scan_in port as far as a scan_out port."""
    inputs = bus_bits(netlist, "scan_in")
    if not inputs:
        raise ReadError(f"{netlist.path}: no scan_in port")
    chains = []
    on_chain = set()
    for index, port in enumerate(inputs):
        flops = []
        inversions = 0
        net = netlist.net(port)
        while True:
            stops = next_stop(netlist, net)
            if len(stops) != 1:
                raise ReadError(f"chain {index} reaches {len(stops)} scan inputs or outputs after "
                                f"{len(flops)} flip-flops, not one")
            kind, name, inverters = stops[0]
            inversions += inverters
            if kind == "port":
                scan_out = name
                break
            if name in on_chain:
                raise ReadError(f"chain {index} meets {name} a second time")
            on_chain.add(name)
            flops.append(name)
            # the flip-flops have QN only, so each one inverts
            inversions += 1
            net = netlist.cells[name][1].get("QN")
            if net is None:
                raise ReadError(f"chain {index} ends at {name}, whose QN is open")
        clocks = [netlist.cells[name][1].get("CLK", "") for name in flops]
        chains.append({
            "chain": index,
            "scan_in": port,
            "scan_out": scan_out,
            "flops": flops,
            "inversions": inversions,
            "clocks": clocks,
        })
    return chains


def clock_nets(clocks):
    """Distinct clock nets in chain order, and the steps between two different nets."""
    names = list(dict.fromkeys(clocks))
    changes = sum(1 for before, after in zip(clocks, clocks[1:]) if before != after)
    return names, changes


def rows(chains):
    for chain in chains:
        names, changes = clock_nets(chain["clocks"])
        flops = chain["flops"]
        yield {
            "chain": chain["chain"],
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": len(flops),
            "first_flip_flop": flops[0] if flops else "",
            "last_flip_flop": flops[-1] if flops else "",
            "inverting": "yes" if chain["inversions"] % 2 else "no",
            "inversions": chain["inversions"],
            "clock_nets": len(names),
            "clock_changes": changes,
            "clock_net_names": " ".join(names),
        }


def write(chains, netlist_path, revision, output):
    digest = hashlib.sha256(Path(netlist_path).read_bytes()).hexdigest()
    with open(output, "w", newline="") as handle:
        handle.write(f"# tma revision {revision}: scan chains as stitched in the routed netlist (sha256 {digest})\n")
        handle.write("# shift with scan_en at 1, one bit a rising edge of clk; a bit at scan_in appears at scan_out\n")
        handle.write("# length edges later, complemented where inverting is yes; first_flip_flop is next to scan_in,\n")
        handle.write("# and the clock nets are the flip-flops' CLK nets in chain order\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows(chains):
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", required=True, help="CSV of the chains")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        chains = trace(netlist)
    except (OSError, ReadError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2
    write(chains, args.netlist, args.revision, args.output)

    lengths = [len(chain["flops"]) for chain in chains]
    scan_flops = sum(1 for cell, _ in netlist.cells.values() if SCAN_FLOP.match(cell))
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in all, "
          f"{scan_flops - sum(lengths)} scan flip-flops on no chain, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
