#!/usr/bin/env python3
"""Power of a sign-off run by class of instance; exit 1 when an input can't be read or the classes miss the total."""

import argparse
import csv
import io
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("macros", "flip-flops", "clock tree", "clock gates", "hold buffers", "other logic", "fill and taps")
TOLERANCE_MW = 0.01
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
GATES = ("ICG",)
COLUMNS = ("instance", "cell", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},.;:=#]"
    r"|.",
    re.S,
)
SIZED = re.compile(r"(\d+)'")


class ReadError(Exception):
    pass


def plain(name):
    # the power table drops every backslash of a name, so the netlist's names are read the same way
    return name.replace("\\", "")


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


class Netlist:
    def __init__(self):
        self.module = None
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)


class Statement:
    def __init__(self, path, text, start, tokens):
        self.path = path
        self.text = text
        self.start = start
        self.tokens = tokens
        self.index = 0

    def fail(self, message):
        line = self.text.count("\n", 0, self.start) + 1
        raise ReadError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'} at {token or 'the end of the statement'}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not is_name(token):
            self.fail(f"expected a name at {token}")
        return plain(token[1:] if token[0] == "\\" else token)

    def integer(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number at {token}")
        return int(token)

    def done(self):
        if self.index != len(self.tokens):
            self.fail(f"unexpected {self.tokens[self.index]}")


def bus_range(statement):
    statement.take("[")
    msb = statement.integer()
    statement.take(":")
    lsb = statement.integer()
    statement.take("]")
    return msb, lsb


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def expression(statement, netlist):
    """Bits of a connection, most significant first; None for a constant bit."""
    token = statement.peek()
    if token == "{":
        statement.take("{")
        result = expression(statement, netlist)
        while statement.peek() == ",":
            statement.take(",")
            result += expression(statement, netlist)
        statement.take("}")
        return result
    if token is not None and "'" in token:
        statement.take()
        width = SIZED.match(token)
        if not width or not width.group(1):
            statement.fail(f"constant {token} has no width")
        return [None] * int(width.group(1))
    name = statement.name()
    if statement.peek() == "[":
        statement.take("[")
        first = statement.integer()
        if statement.peek() == ":":
            statement.take(":")
            last = statement.integer()
            statement.take("]")
            return [f"{name}[{bit}]" for bit in bits(first, last)]
        statement.take("]")
        return [f"{name}[{first}]"]
    if name in netlist.ranges:
        return [f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])]
    return [name]


def declaration(statement, netlist, keyword):
    statement.take(keyword)
    span = bus_range(statement) if statement.peek() == "[" else None
    while True:
        name = statement.name()
        if span:
            netlist.ranges[name] = span
        if keyword != "wire":
            netlist.directions[name] = keyword
        if statement.peek() is None:
            break
        statement.take(",")


def assignment(statement, netlist):
    statement.take("assign")
    left = expression(statement, netlist)
    statement.take("=")
    right = expression(statement, netlist)
    statement.done()
    if len(left) != len(right):
        statement.fail(f"assignment of {len(right)} bits to {len(left)}")
    for target, source in zip(left, right):
        if target and source:
            netlist.aliases[target].append(source)
            netlist.aliases[source].append(target)


def instance(statement, netlist):
    cell = statement.name()
    if statement.peek() == "#":
        statement.fail(f"parameters of {cell} are not read")
    name = statement.name()
    if name in netlist.cells:
        statement.fail(f"instance {name} appears twice")
    pins = {}
    statement.take("(")
    while statement.peek() != ")":
        statement.take(".")
        pin = statement.name()
        statement.take("(")
        connected = [] if statement.peek() == ")" else expression(statement, netlist)
        statement.take(")")
        pins[pin] = connected
        for net in connected:
            if net:
                netlist.loads[net].append((name, pin))
        if statement.peek() != ")":
            statement.take(",")
    statement.take(")")
    statement.done()
    netlist.cells[name] = cell
    netlist.pins[name] = pins


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    netlist = Netlist()
    tokens = []
    start = 0
    ended = False

    # statements end at a semicolon, and endmodule stands alone
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if not tokens:
            start = match.start()
        if token == "endmodule" and not tokens:
            if netlist.module is None or ended:
                Statement(path, text, start, []).fail("endmodule without a module")
            ended = True
            continue
        if token != ";":
            if len(token) == 1 and not (token.isalnum() or token in "_()[]{},.:=#"):
                Statement(path, text, match.start(), []).fail(f"unexpected character {token!r}")
            tokens.append(token)
            continue

        statement = Statement(path, text, start, tokens)
        keyword = tokens[0]
        if keyword == "module":
            if netlist.module is not None:
                statement.fail("a second module; only a flat netlist is read")
            statement.take("module")
            netlist.module = statement.name()
            if statement.peek() == "(":
                statement.take("(")
                while statement.peek() != ")":
                    statement.name()
                    if statement.peek() != ")":
                        statement.take(",")
                statement.take(")")
            statement.done()
        elif netlist.module is None or ended:
            statement.fail(f"{keyword} outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            declaration(statement, netlist, keyword)
        elif keyword == "assign":
            assignment(statement, netlist)
        else:
            instance(statement, netlist)
        tokens = []

    if tokens:
        Statement(path, text, start, tokens).fail("statement without a semicolon")
    if netlist.module is None or not ended:
        raise ReadError(f"{path}: no complete module")
    return netlist


def clock_network(netlist, port):
    """Instances that pass the clock from the port: buffers and inverters (A to Y) and clock gates (CLK to GCLK)."""
    if netlist.directions.get(port) != "input":
        raise ReadError(f"the netlist has no input port {port}")
    reached = set()
    seen = {port}
    pending = [port]
    while pending:
        net = pending.pop()
        following = list(netlist.aliases.get(net, ()))
        for name, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[name]
            if cell.startswith(BUFFERS) and pin == "A":
                output = "Y"
            elif cell.startswith(GATES) and pin == "CLK":
                output = "GCLK"
            else:
                continue
            reached.add(name)
            pins = netlist.pins[name]
            if output not in pins:
                raise ReadError(f"{cell} {name} on the clock network has no pin {output}")
            following += [bit for bit in pins[output] if bit]
        for bit in following:
            if bit not in seen:
                seen.add(bit)
                pending.append(bit)
    return reached


def read_figures(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise ReadError(f"{path}: no figures")
    values = {}
    for key in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReadError(f"{path}: no figure {key}")
        values[key] = float(value)
    return values


def read_power(folder):
    path = folder / "power" / "instances.tsv"
    try:
        text = path.read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    rows = csv.reader(io.StringIO(text), delimiter="\t", quoting=csv.QUOTE_NONE)
    header = next(rows, None)
    missing = [column for column in COLUMNS if column not in (header or [])]
    if missing:
        raise ReadError(f"{path}: no column {', '.join(missing)}")
    position = {column: header.index(column) for column in COLUMNS}

    power = {}
    for line, row in enumerate(rows, start=2):
        if len(row) != len(header):
            raise ReadError(f"{path}:{line}: {len(row)} fields, not {len(header)}")
        name = row[position["instance"]]
        cell = row[position["cell"]]
        try:
            total = float(row[position["total_w"]])
        except ValueError:
            total = math.nan
        if not name or not cell or not math.isfinite(total):
            raise ReadError(f"{path}:{line}: can't read {row!r}")
        if name in power:
            raise ReadError(f"{path}:{line}: instance {name} appears twice")
        power[name] = (cell, total * 1000)
    if not power:
        raise ReadError(f"{path}: no instances")
    return power


def classify(power, netlist, clock):
    table = {name: [0, 0.0] for name in CLASSES}
    macro_liberty = 0.0
    for name, (cell, milliwatts) in power.items():
        listed = netlist.cells.get(name)
        if listed is None and milliwatts != 0:
            raise ReadError(f"instance {name} of the power table is not in the netlist")
        if listed is not None and listed != cell:
            raise ReadError(f"instance {name} is a {cell} in the power table and a {listed} in the netlist")

        if not KIT_CELL.search(cell):
            group = "macros"
            macro_liberty += milliwatts
        elif cell.startswith(SEQUENTIAL):
            group = "flip-flops"
        elif cell.startswith(GATES):
            group = "clock gates"
        elif name in clock:
            group = "clock tree"
        elif name.startswith("hold"):
            group = "hold buffers"
        elif listed is None:
            group = "fill and taps"
        else:
            group = "other logic"
        table[group][0] += 1
        table[group][1] += milliwatts

    missing = sorted(set(netlist.cells) - set(power))
    if missing:
        raise ReadError(f"{len(missing)} instances of the netlist are not in the power table, {missing[0]} first")
    return table, macro_liberty


def summarize(folder, netlist_path, port):
    figures = read_figures(folder)
    power = read_power(folder)
    netlist = read_netlist(netlist_path)
    clock = clock_network(netlist, port)
    table, macro_liberty = classify(power, netlist, clock)

    # the timer counts the cells that carry the clock as clock power, so a trace that misses a branch shows here
    traced = sum(power[name][1] for name in clock)
    if abs(traced - figures["clock_power_mw"]) > TOLERANCE_MW:
        raise ReadError(f"the clock network traced from {port} draws {traced:.3f} mW, and clock_power_mw is {figures['clock_power_mw']:.3f}")

    # the stated macro power is not in the table, so it is taken as the figure's remainder over Liberty
    stated = figures["macro_power_mw"] - macro_liberty
    if stated < -TOLERANCE_MW:
        raise ReadError(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the macros' Liberty power {macro_liberty:.3f}")
    table["macros"][1] += stated

    total = sum(milliwatts for _, milliwatts in table.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise ReadError(f"the classes add up to {total:.3f} mW, and power_mw is {figures['power_mw']:.3f}")
    return table, figures["power_mw"], macro_liberty, stated


def rows_of(table, total):
    rows = [(name, f"{count}", f"{milliwatts:.3f}", f"{100 * milliwatts / total:.2f}") for name, (count, milliwatts) in table.items()]
    count = sum(count for count, _ in table.values())
    rows.append(("total", f"{count}", f"{total:.3f}", "100.00"))
    return rows


def write_text(rows, macro_liberty, stated):
    heading = ("class", "instances", "power (mW)", "share (%)")
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(4)]
    for row in [heading] + rows:
        print(row[0].ljust(widths[0]), *(field.rjust(width) for field, width in zip(row[1:], widths[1:])), sep="  ")
    print(f"\nmacros: {macro_liberty:.3f} mW from Liberty and {stated:.3f} mW stated")


def write_csv(rows):
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(("class", "instances", "power_mw", "share_pct"))
    writer.writerows(rows)


def write_rst(rows):
    heading = ("Class", "Instances", "Power (mW)", "Share (%)")
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [field.rjust(width) for field, width in zip(row[1:], widths[1:])]).rstrip()

    print(rule)
    print(line(heading))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of a sign-off run (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist that the run signed off (6_final.v)")
    parser.add_argument("--clock-port", default="clk")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--csv", action="store_true")
    style.add_argument("--rst", action="store_true")
    arguments = parser.parse_args()

    try:
        table, total, macro_liberty, stated = summarize(arguments.folder, arguments.netlist, arguments.clock_port)
    except ReadError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1

    rows = rows_of(table, total)
    if arguments.csv:
        write_csv(rows)
    elif arguments.rst:
        write_rst(rows)
    else:
        write_text(rows, macro_liberty, stated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
