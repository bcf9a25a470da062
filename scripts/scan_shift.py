#!/usr/bin/env python3
"""The scan chain description of tma against its netlist, and the argument file of the scan shift
simulation; exit 1 where they differ, 2 on a read error."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["rtl/macros/fakeram_32x46.sv", "rtl/macros/fakeregfile_64x64.sv"]
TESTBENCH = "scripts/scan_shift_tb.sv"
SHOWN = 5

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")


class ReadError(Exception):
    pass


def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), the driver of each net, the net that each net is
    assigned from, and the output ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+tma\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        raise ReadError(f"{path}: no module tma")
    instances = {}
    assigned = {}
    for statement in module.group(1).split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            assigned[identifier(assign.group(1))] = identifier(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("wire", "input", "output", "inout"):
            pins = {pin: identifier(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            instances[identifier(match.group(2))] = (match.group(1), pins)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    outputs = set()
    for high, low, name in OUTPUT.findall(module.group(1)):
        if not high:
            outputs.add(identifier(name))
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            outputs.add(f"{identifier(name)}[{bit}]")
    return instances, drivers, assigned, outputs


def trace_back(instances, drivers, assigned, scan_out, limit):
    """From a scan_out port back to the scan_in port that feeds it: (scan_in, flip-flops from
    scan_in on, inversions)."""
    net = scan_out
    flops = []
    inversions = 0
    for _ in range(limit):
        if net in assigned:
            net = assigned[net]
            continue
        if net.startswith("scan_in["):
            flops.reverse()
            return net, flops, inversions
        if net not in drivers:
            raise ReadError(f"{scan_out}: net {net} has no driver, after {len(flops)} flip-flops")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif PASS_CELL.match(cell) and pin == "Y":
            inversions += cell.startswith("INV")
            net = pins.get("A", "")
        else:
            raise ReadError(f"{scan_out}: the chain passes through {name} ({cell}, pin {pin})")
    raise ReadError(f"{scan_out}: no scan_in after {limit} steps, the chain loops")


def structure(instances, flops, inversions, scan_in, scan_out):
    """The fields of the description, as strings, for one traced chain."""
    clocks = [instances[name][1].get("CLK", "") for name in flops]
    names = []
    for net in clocks:
        if net not in names:
            names.append(net)
    return {
        "scan_in": scan_in,
        "scan_out": scan_out,
        "length": str(len(flops)),
        "first_flip_flop": flops[0] if flops else "",
        "last_flip_flop": flops[-1] if flops else "",
        "inverting": "yes" if inversions % 2 else "no",
        "inversions": str(inversions),
        "clock_nets": str(len(names)),
        "clock_changes": str(sum(1 for index in range(1, len(clocks)) if clocks[index] != clocks[index - 1])),
        "clock_net_names": " ".join(names),
    }


def read_description(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "chain" not in rows[0]:
        raise ReadError(f"{path}: no chains")
    return rows


def shorten(value):
    return value if len(value) <= 60 else value[:57] + "..."


def compare(description, netlist):
    """Differences between the description and a trace of the netlist, and the chains' flip-flops."""
    instances, drivers, assigned, outputs = read_netlist(netlist)
    scan_outputs = {row["scan_out"] for row in description} | {port for port in outputs if port.startswith("scan_out[")}
    traced = {}
    owner = {}
    problems = []
    for scan_out in sorted(scan_outputs):
        try:
            scan_in, flops, inversions = trace_back(instances, drivers, assigned, scan_out, len(instances) + 2)
        except ReadError as error:
            problems.append(str(error))
            continue
        for name in flops:
            if name in owner:
                problems.append(f"{name} is on the chains to {owner[name]} and {scan_out}")
            owner[name] = scan_out
        if scan_in in traced:
            problems.append(f"{scan_in} feeds both {traced[scan_in]['scan_out']} and {scan_out}")
        traced[scan_in] = structure(instances, flops, inversions, scan_in, scan_out)

    for index, row in enumerate(description):
        if row["chain"] != str(index) or row["scan_in"] != f"scan_in[{index}]" or row["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain {row['chain']} runs from {row['scan_in']} to {row['scan_out']}, "
                            f"not scan_in[{index}] to scan_out[{index}]")
        found = traced.get(row["scan_in"])
        if found is None:
            problems.append(f"chain {row['chain']}: no scan_out is fed from {row['scan_in']} in the netlist")
            continue
        for field, value in found.items():
            if row.get(field) != value:
                problems.append(f"chain {row['chain']} {field}: description {shorten(row.get(field) or '')}, "
                                f"netlist {shorten(value)}")
    described = {row["scan_in"] for row in description}
    for scan_in in sorted(set(traced) - described):
        problems.append(f"{scan_in} feeds {traced[scan_in]['scan_out']} in the netlist, and no chain of the description")

    # a scan flip-flop off the chains may only be a spare, whose output drives nothing
    loaded = set(outputs)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loaded.add(net)
    loaded.update(assigned.values())
    off_chain = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and name not in owner]
    driving = [name for name in off_chain if instances[name][1].get("QN") in loaded]
    if driving:
        problems.append(f"{len(driving)} scan flip-flops on no chain drive logic: {', '.join(sorted(driving)[:SHOWN])}")
    return problems, len(owner), len(off_chain)


def cell_models(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        raise FileNotFoundError(f"no cell models in {folder}")
    # dff.v redefines flip-flops of the kit files; empty.v gives taps and fill
    return [str(path) for path in models] + [str(folder / "empty.v")]


# the kit models one threshold only, so the copy names the regular-threshold cell of every
# cell; the logic is the same
def prepare(netlist, description, out_dir, platform):
    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / "netlist.v"
    copy.write_text(THRESHOLD.sub(r"\1_R", Path(netlist).read_text()))

    words = cell_models(platform)
    words += [str(ROOT / path) for path in MACRO_MODELS]
    words += [str(copy.resolve()), str(ROOT / TESTBENCH)]
    words.append(f"+flops={sum(int(row['length']) for row in description)}")
    for row in description:
        words.append(f"+length_{row['chain']}={row['length']}")
        words.append(f"+inverting_{row['chain']}={int(row['inverting'] == 'yes')}")
    arguments = out_dir / "scan_shift.f"
    arguments.write_text("\n".join(words) + "\n")
    return arguments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="description of the chains, as written from the routed netlist")
    parser.add_argument("--out", required=True, help="folder for the netlist copy and argument file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    try:
        description = read_description(args.chains)
        problems, on_chains, off_chains = compare(description, args.netlist)
        if problems:
            for problem in problems[:20]:
                print(f"scan chains: FAIL {problem}")
            if len(problems) > 20:
                print(f"scan chains: FAIL and {len(problems) - 20} differences more")
            return 1
        arguments = prepare(args.netlist, description, Path(args.out), args.platform)
    except (OSError, ValueError, KeyError, ReadError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2
    print(f"scan chains: {args.chains} agrees with {args.netlist}: {len(description)} chains, {on_chains} flip-flops, "
          f"{off_chains} spare scan flip-flops on no chain")
    print(f"scan shift: arguments in {arguments}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
