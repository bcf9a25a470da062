#!/usr/bin/env python3
"""Hand-off views of tma against the routed DEF and the block's own timing; exit 1 on a miss, 2 on a read error."""

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
TCL = Path(__file__).resolve().with_name("check_views.tcl")

CORNERS = ("SS", "TT", "FF")
SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYER = "M9"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# one port of each edge that a register takes or drives, and trf_rd_ready, whose setup path runs
# through a full adder's carry-to-sum arc (below); --all-ports takes every port instead
ARC_INPUTS = ("trf_rd_data[0]", "l1_rsp_valid", "dsp_valid", "trf_rd_ready")
ARC_OUTPUTS = ("trf_wr_valid", "l1_req_valid", "cpl_valid")
BOUNDARY_SLEW_PS = 20
BOUNDARY_LOAD_FF = 5

# The model's arcs are interpolated in its tables, and an output's own net is folded into its
# arcs, which stays well under 1 ps at an index slew and the constraints' load. The model may be
# optimistic by 2 ps at most, well under the 14 ps of hold margin that the block is routed with.
# The router's timer, which writes the model, takes the fastest of a cell's state-dependent arcs
# for early delays and the slowest for late ones where OpenSTA does not, so the model can be
# pessimistic: 5.6 ps for hold on one sampled path of revision B at SS, and 12 ps over every port,
# on ptw_rsp_fault through an AO32x1 behind a heavily loaded input buffer. Pessimism costs the
# top margin but hides no miss, so it may reach 1% of the period, the bound that sign-off sets on
# rebuilt Liberty figures. The model's writer also leaves out the arc from a full or half adder's
# inverted carry output to its sum output (CON to SN), which OpenSTA times, so a path through it
# is optimistic in the model.
OPTIMISM_PS = 2.0
PESSIMISM_PS = 8.33

# an arc kind and the sign of a difference that makes the model pessimistic
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}

# coordinates in the DEF and the LEF agree to the database unit, the pin table to its 3 decimals
LENGTH_TOLERANCE_UM = 0.0006


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def first(items, count=3):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# DEF: die, pins, blockages and supply wires, read up to the signal nets

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"\(\s*({NUMBER}|\*)\s+({NUMBER}|\*)(?:\s+{NUMBER})?\s*\)")


def def_statements(lines):
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if line.endswith(";"):
            yield words
            words = []


def points(words, start):
    result = []
    index = start
    while index + 3 < len(words) and words[index] == "(":
        result.append((int(float(words[index + 1])), int(float(words[index + 2]))))
        index += 4
    return result, index


def flip(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def def_pin(words):
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": []}
    if "DIRECTION" in words:
        pin["direction"] = words[words.index("DIRECTION") + 1]
    if "USE" in words:
        pin["use"] = words[words.index("USE") + 1]
    pending = []
    index = 2
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            corners, index = points(words, index + 2)
            pending.append((layer, corners))
            continue
        if words[index] in ("PLACED", "FIXED", "COVER"):
            (origin,), index = points(words, index + 1)
            orient = words[index]
            for layer, (low, high) in pending:
                a = flip(orient, *low)
                b = flip(orient, *high)
                pin["shapes"].append((layer, (origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
                                              origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1]))))
            pending = []
        index += 1
    return pin


def read_def(path):
    design = {"dbu": None, "die": None, "pins": {}, "blockages": [], "supply_wires": []}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        lines = (raw.strip() for raw in handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in POINT.findall(line)]
                design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                                 max(x for x, _ in corners), max(y for _, y in corners))
            elif line.startswith("PINS "):
                for words in def_statements(lines):
                    pin = def_pin(words)
                    design["pins"][pin["name"]] = pin
            elif line.startswith("BLOCKAGES "):
                for words in def_statements(lines):
                    if words[1] == "LAYER" and "RECT" in words:
                        corners, _ = points(words, words.index("RECT") + 1)
                        design["blockages"].append((words[2], (*corners[0], *corners[1])))
            elif line.startswith("SPECIALNETS "):
                read_supply_wires(lines, design)
            elif line.startswith("NETS "):
                break
    if design["dbu"] is None or design["die"] is None or not design["pins"]:
        raise ReadError(f"{path}: no units, die area or pins")
    return design


def read_supply_wires(lines, design):
    net = None
    for line in lines:
        if line.startswith("END SPECIALNETS"):
            return
        if line.startswith("- "):
            net = line.split()[1]
        match = re.search(rf"(?:ROUTED|NEW|FIXED)\s+{SUPPLY_LAYER}\s+(\d+)", line)
        if not match:
            continue
        half = int(match.group(1)) // 2
        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in POINT.findall(line)[:2]]
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        design["supply_wires"].append((net, box))


# LEF of the block

def read_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    macro = re.search(r"^MACRO tma\n(.*?)^END tma", text, re.S | re.M)
    size = macro and re.search(rf"SIZE ({NUMBER}) BY ({NUMBER})", macro.group(1))
    if not size:
        raise ReadError(f"{path}: no MACRO tma with a SIZE")
    body = macro.group(1)
    lef = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": {}}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+)", pin_body)
        use = re.search(r"USE (\S+)", pin_body)
        lef["pins"][name] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else "SIGNAL",
                             "shapes": layer_rects(pin_body)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obstructions:
        for layer, rect in layer_rects(obstructions.group(1)):
            lef["obstructions"].setdefault(layer, []).append(rect)
    return lef


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


# geometry in um, relative to the die's lower left corner

def to_um(design, box):
    dbu = design["dbu"]
    x0, y0 = design["die"][:2]
    return ((box[0] - x0) / dbu, (box[1] - y0) / dbu, (box[2] - x0) / dbu, (box[3] - y0) / dbu)


def same_box(a, b, tolerance=LENGTH_TOLERANCE_UM):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def same_shapes(a, b):
    a = sorted(a)
    b = sorted(b)
    return len(a) == len(b) and all(p[0] == q[0] and same_box(p[1], q[1]) for p, q in zip(a, b))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def inside(a, b, tolerance=LENGTH_TOLERANCE_UM):
    return (a[0] >= b[0] - tolerance and a[1] >= b[1] - tolerance
            and a[2] <= b[2] + tolerance and a[3] <= b[3] + tolerance)


def covers_exactly(rects, region, holes):
    """The rectangles tile the region less the holes, without overlapping each other."""
    wanted = area(region) - sum(area(hole) for hole in holes)
    if abs(sum(area(rect) for rect in rects) - wanted) > 1e-3:
        return False
    if any(not inside(rect, region) or any(overlap(rect, hole) > 1e-6 for hole in holes) for rect in rects):
        return False
    return all(overlap(a, b) <= 1e-6 for index, a in enumerate(rects) for b in rects[index + 1:])


def edge_of(size, box):
    gaps = {"west": box[0], "east": size[0] - box[2], "south": box[1], "north": size[1] - box[3]}
    return min(gaps, key=gaps.get)


# checks of the abstract

def check_lef(report, lef, design):
    die = to_um(design, design["die"])
    size = (die[2], die[3])
    report.check("lef size", same_box(lef["size"], size),
                 f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF {size[0]:.3f} x {size[1]:.3f} um")

    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(signal))
    report.check("lef pin names", not missing and not extra,
                 f"{len(lef_signal)} signal pins, DEF {len(signal)}"
                 + (f"; missing {first(missing)}" if missing else "") + (f"; extra {first(extra)}" if extra else ""))

    moved = []
    turned = []
    for name in sorted(set(signal) & set(lef_signal)):
        expected = [(layer, to_um(design, box)) for layer, box in signal[name]["shapes"]]
        if not same_shapes(lef_signal[name]["shapes"], expected):
            moved.append(name)
        if lef_signal[name]["direction"] != signal[name]["direction"]:
            turned.append(name)
    report.check("lef pin shapes", not moved, "every pin on the DEF's layer and rectangle" if not moved
                 else f"{len(moved)} differ from the DEF: {first(moved)}")
    report.check("lef pin directions", not turned, "as in the DEF" if not turned
                 else f"{len(turned)} differ from the DEF: {first(turned)}")

    off_layers = sorted({f"{name} on {layer}" for name, pin in lef_signal.items()
                         for layer, _ in pin["shapes"] if layer not in SIGNAL_LAYERS})
    report.check("lef pin layers", not off_layers,
                 f"signal pins on {', '.join(SIGNAL_LAYERS)}" if not off_layers else first(off_layers))

    layers = sorted(lef["obstructions"], key=lambda name: (len(name), name))
    report.check("lef obstruction layers", tuple(layers) == OBSTRUCTED_LAYERS,
                 f"{', '.join(layers) or 'none'}, expected {', '.join(OBSTRUCTED_LAYERS)}")

    keepout = sorted({to_um(design, box) for layer, box in design["blockages"] if layer in KEEPOUT_LAYERS})
    open_where = []
    for layer in OBSTRUCTED_LAYERS:
        holes = keepout if layer in KEEPOUT_LAYERS else []
        if not covers_exactly(lef["obstructions"].get(layer, []), die, holes):
            open_where.append(layer)
    hole = " open at the keep-out on M1 to M4" if keepout else ""
    report.check("lef obstruction cover", not open_where and len(keepout) == 1,
                 (f"the die{hole}" if not open_where else f"{', '.join(open_where)} do not cover the die{hole}")
                 + ("" if len(keepout) == 1 else f"; the DEF has {len(keepout)} keep-out boxes, expected 1"))


def check_supply(report, lef, design):
    faults = []
    for net, use in SUPPLY_USES.items():
        pin = lef["pins"].get(net)
        def_pin = design["pins"].get(net)
        if not pin or not def_pin:
            faults.append(f"{net} missing from the {'LEF' if not pin else 'DEF'}")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{net} on {', '.join(layers) or 'no layer'}")
        expected = [(layer, to_um(design, box)) for layer, box in def_pin["shapes"]]
        if not same_shapes(pin["shapes"], expected):
            faults.append(f"{net} shapes differ from the DEF")
    counts = ", ".join(f"{net} {len(lef['pins'].get(net, {}).get('shapes', []))}" for net in SUPPLY_USES)
    report.check("lef supply pins", not faults, f"{SUPPLY_LAYER} straps {counts}" if not faults else "; ".join(faults))

    # M9 is open in the abstract, so every M9 wire of the block must be one of its supply pins
    stray = []
    for net, box in design["supply_wires"]:
        pins = [to_um(design, shape) for layer, shape in design["pins"].get(net, {}).get("shapes", [])
                if layer == SUPPLY_LAYER]
        if not any(inside(to_um(design, box), shape) for shape in pins):
            stray.append(f"{net} at x {to_um(design, box)[0]:.3f}")
    report.check("supply wires", not stray, f"{len(design['supply_wires'])} {SUPPLY_LAYER} wires, each within a pin"
                 if not stray else f"{len(stray)} outside the pins: {first(stray)}")


# checks of the pin table

def read_pin_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        return {row["pin"]: (row["edge"], row["layer"], float(row["x"]), float(row["y"])) for row in rows}
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise ReadError(f"{path}: {error}")


def check_pin_table(report, table, design):
    die = to_um(design, design["die"])
    size = (die[2], die[3])
    expected = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        box = to_um(design, box)
        expected[name] = (edge_of(size, box), layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    missing = sorted(set(expected) - set(table))
    extra = sorted(set(table) - set(expected))
    report.check("pin table names", not missing and not extra, f"{len(table)} rows, DEF {len(expected)} signal pins"
                 + (f"; missing {first(missing)}" if missing else "") + (f"; extra {first(extra)}" if extra else ""))
    differ = []
    for name in sorted(set(expected) & set(table)):
        edge, layer, x, y = table[name]
        want = expected[name]
        if (edge, layer) != want[:2] or abs(x - want[2]) > LENGTH_TOLERANCE_UM or abs(y - want[3]) > LENGTH_TOLERANCE_UM:
            differ.append(f"{name} {edge} {layer} ({x:.3f}, {y:.3f}), DEF {want[0]} {want[1]} ({want[2]:.3f}, {want[3]:.3f})")
    report.check("pin table places", not differ, "edge, layer and centre as in the DEF" if not differ
                 else f"{len(differ)} differ: {first(differ, 2)}")


def check_reference_pins(report, table, reference):
    """Another revision keeps the west, north and south pins and moves the east pins with the edge."""
    moved = []
    for name, (edge, layer, x, y) in sorted(reference.items()):
        if edge == "east":
            continue
        if table.get(name) != (edge, layer, x, y):
            moved.append(name)
    report.check("reference west, north and south", not moved,
                 f"{sum(1 for row in reference.values() if row[0] != 'east')} pins at revision A's places"
                 if not moved else f"{len(moved)} moved: {first(moved)}")

    def east(rows):
        return sorted((y, name) for name, (edge, _, _, y) in rows.items() if edge == "east")

    order = [name for _, name in east(reference)]
    same_order = [name for _, name in east(table)] == order
    shifts = {round(table[name][2] - reference[name][2], 3) for name in order if name in table}
    kept = all(name in table and table[name][1] == reference[name][1] and table[name][3] == reference[name][3]
               for name in order)
    report.check("reference east", same_order and kept and len(shifts) == 1,
                 f"{len(order)} pins in revision A's order, layers and heights, moved by "
                 + (f"{shifts.pop():+.3f} um" if len(shifts) == 1 else f"{len(shifts)} different amounts"))


# Liberty against the block's own timing

def run_side(side, views, platform, log, corner=None, wrapper=None, sdc=None, ports=(ARC_INPUTS, ARC_OUTPUTS)):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_VIEWS=str(views), PLATFORM_DIR=str(platform),
                       CHECK_INPUTS=" ".join(ports[0]), CHECK_OUTPUTS=" ".join(ports[1]),
                       CHECK_SLEW=str(BOUNDARY_SLEW_PS), CHECK_LOAD=str(BOUNDARY_LOAD_FF))
    if corner:
        environment["CHECK_CORNER"] = corner
    if wrapper:
        environment["CHECK_WRAPPER"] = str(wrapper)
    if sdc:
        environment["CHECK_SDC"] = str(sdc)
    tool = ["openroad", "-exit", "-no_splash"] if side == "lef" else ["sta", "-no_splash", "-exit"]
    try:
        result = subprocess.run(tool + [str(TCL)], env=environment, capture_output=True, text=True)
    except OSError as error:
        raise ReadError(f"{tool[0]}: {error.strerror}")
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def read_arcs(text):
    arcs = {}
    for port, kind, edge, value in re.findall(r"^arc (\S+) (\w+) (rise|fall) (\S+)$", text, re.M):
        arcs[(port, kind, edge)] = None if value == "none" else float(value)
    return arcs


def write_wrapper(path, lef, ports=(ARC_INPUTS, ARC_OUTPUTS)):
    widths = {}
    directions = {}
    for name, pin in lef["pins"].items():
        base, _, index = name.partition("[")
        if base in [port.partition("[")[0] for port in ports[0] + ports[1] + ("clk",)]:
            widths[base] = max(widths.get(base, 0), int(index.rstrip("]")) + 1 if index else 0)
            directions[base] = pin["direction"].lower()
    if "clk" not in widths:
        raise ReadError("the LEF has no clk pin")
    lines = [f"module tma_wrapper ({', '.join(widths)});"]
    for base, width in widths.items():
        lines.append(f"  {directions[base]} {f'[{width - 1}:0] ' if width else ''}{base};")
    lines.append(f"  tma u_tma ({', '.join(f'.{base}({base})' for base in widths)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def compare_arcs(model, block, unconstrained_ok=False):
    """Rows of (arc, model ps, block ps, difference ps) and the arcs that miss. An arc that neither
    side times (a port held constant, or one without a register behind it) misses too, unless
    unconstrained_ok, for a comparison over every port."""
    rows = []
    misses = []
    for key in sorted(set(model) | set(block)):
        ours = model.get(key)
        theirs = block.get(key)
        label = " ".join(key)
        if ours is None and theirs is None:
            rows.append((label, None, None, None))
            if not unconstrained_ok:
                misses.append(f"{label} timed on neither side")
            continue
        if ours is None or theirs is None:
            rows.append((label, ours, theirs, None))
            misses.append(f"{label} only in the {'block' if ours is None else 'model'}")
            continue
        difference = ours - theirs
        rows.append((label, ours, theirs, difference))
        pessimism = PESSIMISTIC_SIGN[key[1]] * difference
        if pessimism < -OPTIMISM_PS:
            misses.append(f"{label} {difference:+.2f} ps, optimistic")
        elif pessimism > PESSIMISM_PS:
            misses.append(f"{label} {difference:+.2f} ps, pessimistic")
    return rows, misses


def liberty_pins(text):
    pins = dict(re.findall(r"^pin (\S+) (\w+)$", text, re.M))
    buses = {name.partition("[")[0] for name in pins if "[" in name}
    return {name: direction for name, direction in pins.items() if name not in buses}


def time_corner(views, corner, platform, sdc, work, ports):
    wrapper = work / "tma_wrapper.v"
    model_code, model_log = run_side("model", views, platform, work / f"model_{corner}.log", corner, wrapper,
                                     ports=ports)
    block_code, block_log = run_side("block", views, platform, work / f"block_{corner}.log", corner, sdc=sdc,
                                     ports=ports)
    return model_code, model_log, block_code, block_log


def every_port(lef):
    """Every signal input but the clock, and every output, from the abstract."""
    signals = [(name, pin["direction"].lower()) for name, pin in lef["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and name != "clk"]
    return (tuple(name for name, direction in signals if direction == "input"),
            tuple(name for name, direction in signals if direction == "output"))


def check_liberty(report, views, platform, sdc, lef, jobs, work, all_ports=False):
    ports = every_port(lef) if all_ports else (ARC_INPUTS, ARC_OUTPUTS)
    write_wrapper(work / "tma_wrapper.v", lef, ports)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: time_corner(views, corner, platform, sdc, work, ports),
                                             CORNERS)))
    expected = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    for corner, (model_code, model_log, block_code, block_log) in results.items():
        complaints = [line for line in model_log.splitlines() if re.match(r"(Error|Warning)", line)]
        report.check(f"liberty {corner} read", model_code == 0 and not complaints,
                     "read back by the timer without a warning" if model_code == 0 and not complaints
                     else first(complaints, 2) or f"the timer exited {model_code}")
        header = re.search(r'^\s*comment : "([^"]*)";', (views / f"tma_{corner}.lib").read_text(errors="replace")[:4000], re.M)
        report.check(f"liberty {corner} header", bool(header) and "estimate" in header.group(1),
                     header.group(1) if header else "no comment in the library header")
        pins = liberty_pins(model_log)
        wrong = sorted(name for name in set(pins) | set(expected) if pins.get(name) != expected.get(name))
        report.check(f"liberty {corner} pins", not wrong, f"{len(pins)} pins with the LEF's directions"
                     if not wrong else f"{len(wrong)} differ from the LEF: {first(wrong)}")
        if block_code != 0 or re.search(r"^Error", block_log, re.M):
            report.check(f"liberty {corner} arcs", False, f"the block could not be timed, see {work}/block_{corner}.log")
            continue
        rows, misses = compare_arcs(read_arcs(model_log), read_arcs(block_log), unconstrained_ok=all_ports)
        untimed = sum(1 for row in rows if row[1] is None and row[2] is None)
        for label, ours, theirs, difference in rows:
            if difference is not None and (not all_ports or abs(difference) > 0.5):
                print(f"  {corner} {label:34s} model {ours:9.2f}  block {theirs:9.2f}  {difference:+6.2f} ps")
        worst = max((abs(row[3]) for row in rows if row[3] is not None), default=0.0)
        bounds = f"{OPTIMISM_PS} ps optimistic and {PESSIMISM_PS} ps pessimistic"
        untimed_note = f" ({untimed} timed on neither side)" if untimed else ""
        report.check(f"liberty {corner} arcs", not misses and rows,
                     f"{len(rows)} arcs{untimed_note} within {bounds} of the block, largest difference {worst:.2f} ps"
                     if not misses and rows else (f"{len(misses)} beyond {bounds}: {first(misses)}"
                                                  if misses else "no arcs reported"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--sdc", help="constraints the timing views were written from; without it, no timing")
    parser.add_argument("--lef", help="abstract (default: tma.lef in the views)")
    parser.add_argument("--pins", help="pin table (default: tma_pins.csv in the views)")
    parser.add_argument("--reference-pins", help="pin table of revision A, for another revision")
    parser.add_argument("--jobs", type=int, default=1, help="corners timed at once")
    parser.add_argument("--all-ports", action="store_true",
                        help="compare the arcs of every port, not one of each edge (about half an hour a corner)")
    args = parser.parse_args()

    views = Path(args.views)
    platform = Path(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    work = views / ("check_all" if args.all_ports else "check")
    report = Report()
    try:
        design = read_def(args.def_file)
        lef = read_lef(args.lef or views / "tma.lef")
        check_lef(report, lef, design)
        check_supply(report, lef, design)
        table = read_pin_table(args.pins or views / "tma_pins.csv")
        check_pin_table(report, table, design)
        if args.reference_pins:
            check_reference_pins(report, table, read_pin_table(args.reference_pins))

        if args.sdc:
            work.mkdir(exist_ok=True)
            code, text = run_side("lef", views, platform, work / "lef.log")
            complaints = [line for line in text.splitlines() if re.match(r"\[(ERROR|WARNING)", line)]
            count = re.search(r"^lef pins (\d+)$", text, re.M)
            report.check("lef read", code == 0 and not complaints and count,
                         f"{count.group(1)} pins in OpenROAD" if code == 0 and not complaints and count
                         else first(complaints, 2) or f"OpenROAD exited {code}")
            check_liberty(report, views, platform, args.sdc, lef, args.jobs, work, args.all_ports)
    except (ReadError, OSError) as error:
        print(f"ERROR cannot read: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
