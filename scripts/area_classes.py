#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import (DEFAULT_PLATFORM, LEF_FILES, PASS_THROUGH, ReadError, core_box, keepout_box,
                             open_text, read_def, read_lef, read_settings)

STAGES = ["1_floorplan", "tma_scan", "2_place", "3_cts", "4_groute", "5_route", "6_final"]
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
NETLIST_NAME = re.compile(r"^_\d+_$|[.$\\]")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# the first rule that matches the name wins, and the first three also match the cell
RULES = [
    ("filler", r"^FILLER", "FILLER*"),
    ("decap", r"^DECAP", "DECAP*"),
    ("taps", r"^(TAPCELL|TAP_|PHY_)", "TAPCELL*, TAP_*, PHY_*"),
    ("spares", r"^spare_", "spare_*"),
    ("port buffers", r"^(input|output)\d", "input*, output*"),
    ("design repair", r"^(load_slew|max_cap|max_length|max_fanout|fanout|wire)\d",
     "load_slew*, max_cap*, max_length*, max_fanout*, fanout*, wire*"),
    ("macro clock buffers", r"^clkbuf_macro_", "clkbuf_macro_*"),
    ("clock tree copies", r"^clone_\d+_clk", "clone_*_clk*"),
    ("clock tree", r"^(clkbuf_|clkload|delaybuf|cts_)", "clkbuf_*, clkload*, delaybuf*, cts_*"),
    ("setup repair", r"^(rebuffer|split|gate_clone|clone|remap)\d", "rebuffer*, split*, gate_clone*, clone*, remap*"),
    ("hold buffers", r"^hold\d", "hold*"),
]
PATTERNS = [(label, re.compile(pattern)) for label, pattern, _ in RULES]
FOUND = [
    ("scan_en tree", "BUF, INV and HB cells that port scan_en feeds through such cells, "
                     "ahead of every rule but the first three"),
    ("tie copies", "TIEHI and TIELO cells named after a netlist instance"),
    ("netlist", "netlist names (_N_ and hierarchical)"),
]
CLASSES = [label for label, *_ in RULES] + [label for label, _ in FOUND]
RESIZED = ["resized up", "resized down", "resized, same size"]
NOT_COUNTED = ("filler", "decap")


def prefix(name):
    if re.match(r"^_\d+_$", name):
        return "_N_"
    return re.sub(r"\d+", "N", re.split(r"[.\\$\[]", name)[0])


def classify(name, master, tree):
    for label, pattern in PATTERNS[:3]:
        if pattern.match(name) or pattern.match(master):
            return label
    if name in tree:
        return "scan_en tree"
    for label, pattern in PATTERNS[3:]:
        if pattern.match(name):
            return label
    if NETLIST_NAME.search(name):
        return "tie copies" if TIE.match(master) else "netlist"
    return f"other {prefix(name)}"


def area(master, dbu):
    return round(master.width * dbu) * round(master.height * dbu)


class Stage:
    def __init__(self, name, path, masters):
        self.name = name
        self.path = path
        self.design = read_def(path, want_nets=False)
        if not self.design.components:
            raise ReadError(f"{path}: no COMPONENTS section")
        unknown = sorted({master for master, *_ in self.design.components.values() if master not in masters})
        if unknown:
            raise ReadError(f"{path}: no LEF view of {', '.join(unknown[:5])}")
        self.cells = {name: values[0] for name, values in self.design.components.items()}
        self.tree = None


def read_nets(path):
    # pins of each net only, since the general reader also takes every wire apart, which costs most of its time
    nets = {}
    pins = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            words = line.split(None, 2)
            if words and words[0] == "-":
                pins = nets[words[1]] = []
                line = words[2] if len(words) > 2 else ""
            elif not words or words[0] != "(":
                pins = None
            if pins is not None:
                pins.extend(PIN.findall(line.split("+", 1)[0]))
    raise ReadError(f"{path}: no NETS section")


def scan_enable_tree(stage, masters):
    if stage.tree is not None:
        return stage.tree
    nets = read_nets(stage.path)
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net
    start = pin_net.get(("PIN", "scan_en"))
    if start is None:
        raise ReadError(f"{stage.path}: no net on port scan_en")

    tree = set()
    pending = [start]
    seen = {start}
    while pending:
        for component, pin in nets[pending.pop()]:
            master = stage.cells.get(component)
            if master is None or not PASS_THROUGH.match(master) or component in tree:
                continue
            if masters[master].pins.get(pin) != "INPUT":
                continue
            tree.add(component)
            for output, direction in masters[master].pins.items():
                following = pin_net.get((component, output))
                if direction == "OUTPUT" and following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    stage.tree = tree
    return tree


def compare(before, after, masters, dbu, changes):
    added = [name for name in after.cells if name not in before.cells]
    removed = [name for name in before.cells if name not in after.cells]
    logic = [name for name in added if not LEFT_OUT.match(name) and not LEFT_OUT.match(after.cells[name])]
    tree = scan_enable_tree(after, masters) if logic else set()
    previous = scan_enable_tree(before, masters) if removed else set()

    for name in added:
        master = after.cells[name]
        entry = changes[classify(name, master, tree)][after.name]
        entry[0] += 1
        entry[1] += area(masters[master], dbu)
    for name in removed:
        master = before.cells[name]
        entry = changes["removed " + classify(name, master, previous)][after.name]
        entry[0] += 1
        entry[1] -= area(masters[master], dbu)
    for name, master in after.cells.items():
        if name not in before.cells or before.cells[name] == master:
            continue
        delta = area(masters[master], dbu) - area(masters[before.cells[name]], dbu)
        entry = changes[RESIZED[0] if delta > 0 else RESIZED[1] if delta < 0 else RESIZED[2]][after.name]
        entry[0] += 1
        entry[1] += delta


def counted_area(stage, masters, dbu, placed_only):
    used = 0
    kept = defaultdict(lambda: [0, 0])
    left = defaultdict(lambda: [0, 0])
    for name, (master_name, location, _, _) in stage.design.components.items():
        master = masters[master_name]
        kind = classify(name, master_name, set())
        if kind in NOT_COUNTED:
            group = left[kind]
        elif placed_only and location is None:
            group = left["unplaced"]
        else:
            group = kept["macros" if master.block else kind if kind in ("taps", "spares") else "standard cells"]
            used += area(master, dbu)
        group[0] += 1
        group[1] += area(master, dbu)
    return used, kept, left


def free_area(settings, design):
    core, _ = core_box(design)
    keepout = keepout_box(settings, design)
    inside = (max(0, min(core[2], keepout[2]) - max(core[0], keepout[0])) *
              max(0, min(core[3], keepout[3]) - max(core[1], keepout[1])))
    return (core[2] - core[0]) * (core[3] - core[1]) - inside


def order(label):
    if label in RESIZED:
        return (1, RESIZED.index(label), label)
    base = label.removeprefix("removed ")
    rank = CLASSES.index(base) if base in CLASSES else len(CLASSES)
    return (2 if label.startswith("removed ") else 0, rank, label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with the DEF of each stage")
    parser.add_argument("settings", help="settings file of the revision")
    parser.add_argument("lef", nargs="*", help="LEF files (default: the platform's)")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    lef_files = args.lef or [platform / name for name in LEF_FILES]
    build = Path(args.build)
    try:
        settings = read_settings(args.settings)
        masters, _, _ = read_lef(lef_files)
        stages = [Stage(name, build / f"{name}.def", masters) for name in STAGES]
        dbu = stages[0].design.dbu
        if any(stage.design.dbu != dbu for stage in stages):
            raise ReadError("the stages differ in their database units")
        changes = defaultdict(lambda: defaultdict(lambda: [0, 0]))
        for before, after in zip(stages, stages[1:]):
            compare(before, after, masters, dbu, changes)
        final_tree = scan_enable_tree(stages[-1], masters)
        floorplan, final = stages[0], stages[-1]
        start_used, _, _ = counted_area(floorplan, masters, dbu, placed_only=False)
        final_used, final_kept, final_left = counted_area(final, masters, dbu, placed_only=True)
        start_free = free_area(settings, floorplan.design)
        final_free = free_area(settings, final.design)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR cannot read: {error}")
        return 2

    # utilization
    square = dbu * dbu
    print(f"build {build}")
    print(f"floorplan utilization {100 * start_used / start_free:.2f}% ({start_used / square:.3f} of "
          f"{start_free / square:.3f} um2: every instance of {STAGES[0]} over the core less the keep-out)")
    print(f"closed utilization {100 * final_used / final_free:.2f}% ({final_used / square:.3f} of "
          f"{final_free / square:.3f} um2 of {STAGES[-1]}, core less the keep-out)")
    print("  counts " + ", ".join(f"{count} {label} ({size / square:.3f} um2)"
                                  for label, (count, size) in sorted(final_kept.items())))
    print("  leaves out " + (", ".join(f"{count} {label} ({size / square:.3f} um2)"
                                       for label, (count, size) in sorted(final_left.items())) or "nothing"))
    tree_area = sum(area(masters[final.cells[name]], dbu) for name in final_tree)
    print(f"scan_en tree at {STAGES[-1]}: {len(final_tree)} cells, {tree_area / square:.3f} um2")

    # table
    columns = STAGES[1:]
    rows = []
    for label in sorted(changes, key=order):
        cells = [changes[label][stage] for stage in columns]
        rows.append((label, cells + [[sum(cell[0] for cell in cells), sum(cell[1] for cell in cells)]]))
    width = max(len(label) for label, _ in rows) + 2
    print()
    print("instances added, resized and removed at each stage against the one before: count / um2")
    print(f"{'class':<{width}}" + "".join(f"{stage:>18}" for stage in columns + ["total"]))
    for label, cells in rows:
        text = [f"{count} / {size / square:.3f}" if count else "-" for count, size in cells]
        print(f"{label:<{width}}" + "".join(f"{cell:>18}" for cell in text))
    print()
    present = {label.removeprefix("removed ") for label in changes}
    for label, text in [(label, text) for label, _, text in RULES] + FOUND:
        if label in present:
            print(f"  {label}: {text}")
    if any(label.removeprefix("removed ").startswith("other ") for label in changes):
        print("  other: names that no rule takes, by prefix with N for digits")

    # sum check
    added = sum(cells[-1][1] for label, cells in rows if label.removeprefix("removed ") not in NOT_COUNTED)
    scan_area = start_used + sum(cells[0][1] for label, cells in rows
                                 if label.removeprefix("removed ") not in NOT_COUNTED)
    difference = start_used + added - final_used
    print()
    print(f"{STAGES[0]} {start_used / square:.3f} um2 ({STAGES[1]} {scan_area / square:.3f} um2) + classes "
          f"{added / square:.3f} um2 = {(start_used + added) / square:.3f} um2 against {final_used / square:.3f} um2 "
          f"counted in {STAGES[-1]}: difference {difference / square:.3f} um2")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class", "stage", "count", "area_um2"])
            for label, cells in rows:
                for stage, (count, size) in zip(columns + ["total"], cells):
                    writer.writerow([label, stage, count, f"{size / square:.3f}"])
    if difference:
        print("FAIL: the classes do not add up to the counted area of the routed layout")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
