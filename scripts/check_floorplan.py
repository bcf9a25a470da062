#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed layout of tma; exit 1 on a miss, 2 on a read error."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_32x46.lef",
    "lef/fakeregfile_64x64.lef",
]

CHAINS = 16
UTILIZATION_TOLERANCE = 0.005
TOP_SIGNAL_LAYER = 7
POWER_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")

# edge of each port, by the start of its name
PIN_SIDES = [
    ("trf_", "west"),
    ("l1_", "east"),
    ("dsp_", "north"),
    ("cpl_", "north"),
    ("ptw_", "north"),
    ("rst_n", "north"),
    ("scan_", "south"),
    ("clk", "south"),
]

# the edge that a macro's pins face: the merge buffer towards the load aligner in the west
# band, the staging buffer towards the L1 request registers in the east band, and the two
# TLB banks towards the lookahead logic between them
MACRO_FACING = [
    (re.compile(r"u_merge_buffer\."), "west"),
    (re.compile(r"u_store_buffer\."), "east"),
    (re.compile(r"u_tla\.u_(tag|entry)_b0_"), "east"),
    (re.compile(r"u_tla\.u_(tag|entry)_b1_"), "west"),
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

SIDE_VECTORS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# settings

def read_settings(path):
    settings = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                try:
                    settings[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
    needed = ["die_width", "utilization", "aspect_ratio", "reference_width", "east_strip",
              "keepout_size", "keepout_x", "keepout_y", "monitor_band_offset", "monitor_band_height"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ReadError(f"{path}: no setting {', '.join(missing)}")
    return settings


def routing_settings(flow_dir):
    tops = []
    for path in sorted(Path(flow_dir).glob("**/*.tcl")):
        text = path.read_text()
        for match in re.finditer(r"-signal\s+M(\d+)-M(\d+)", text):
            tops.append((path.name, int(match.group(2))))
        for match in re.finditer(r"-(?:top_routing_layer|max_routing_layer)\s+M(\d+)", text):
            tops.append((path.name, int(match.group(1))))
    return tops


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.signal_rects = []


def read_lef(paths):
    masters = {}
    grid = None
    layers = []
    for path in paths:
        with open_text(path) as handle:
            master = None
            pin = None
            pin_use = None
            section = None
            for raw in handle:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif key == "LAYER" and master is None and section is None and len(words) >= 2:
                    section = ("layer", words[1])
                elif section and section[0] == "layer" and key == "TYPE" and words[1] == "ROUTING":
                    layers.append(section[1])
                elif section and section[0] == "layer" and key == "END" and len(words) > 1 \
                        and words[1] == section[1]:
                    section = None
                elif key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                    master.pins[pin] = "INPUT"
                elif pin and key == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin and key == "USE":
                    pin_use = words[1]
                elif pin and key == "RECT" and pin_use not in ("POWER", "GROUND"):
                    master.signal_rects.append(tuple(float(value) for value in words[1:5]))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ReadError("the LEF files hold no cell")
    return masters, grid, layers


def pin_side(master):
    """The edge of a macro in its own frame that holds every signal pin."""
    if not master.signal_rects:
        return None
    distance = {
        "west": max(rect[2] for rect in master.signal_rects),
        "east": master.width - min(rect[0] for rect in master.signal_rects),
        "south": max(rect[3] for rect in master.signal_rects),
        "north": master.height - min(rect[1] for rect in master.signal_rects),
    }
    side = min(distance, key=distance.get)
    span = master.width if side in ("west", "east") else master.height
    return side if distance[side] <= 0.1 * span else None


def turn(side, orient):
    vector = ORIENTATIONS[orient](*SIDE_VECTORS[side])
    return next(name for name, value in SIDE_VECTORS.items() if value == vector)


# DEF

class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        self.special_wires = []


def statements(handle, first):
    """Statements of a DEF section, each as a list of words, until its END line."""
    words = list(first)
    for raw in handle:
        line = raw.strip()
        if line.startswith("END "):
            return
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if line.endswith(";"):
            yield words
            words = []


def points(words, start):
    """Coordinates in parentheses from words[start], '*' repeating the last value."""
    result = []
    index = start
    last = (0, 0)
    while index + 3 < len(words) and words[index] == "(":
        x = last[0] if words[index + 1] == "*" else int(float(words[index + 1]))
        y = last[1] if words[index + 2] == "*" else int(float(words[index + 2]))
        end = index + 3
        while words[end] != ")":
            end += 1
        last = (x, y)
        result.append(last)
        index = end + 1
    return result, index


def read_def(path, want_nets=True):
    design = Design()
    with open_text(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners, _ = points(line.replace("(", " ( ").replace(")", " ) ").split(), 1)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                design.rows.append((x, y, count_x, count_y, step_x, words[2]))
            elif line.startswith("COMPONENTS"):
                for words in statements(handle, []):
                    name, master = words[1], words[2]
                    location = None
                    orient = "N"
                    status = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in words:
                            index = words.index(keyword)
                            corner, after = points(words, index + 1)
                            location = corner[0]
                            orient = words[after]
                            status = keyword
                    design.components[name] = (master, location, orient, status)
            elif line.startswith("PINS"):
                for words in statements(handle, []):
                    read_pin(design, words)
            elif line.startswith("BLOCKAGES"):
                for words in statements(handle, []):
                    kind = words[2] if words[1] == "LAYER" else words[1]
                    if "RECT" in words:
                        corner, _ = points(words, words.index("RECT") + 1)
                        design.blockages.append((kind if words[1] == "LAYER" else "PLACEMENT",
                                                 (*corner[0], *corner[1])))
            elif line.startswith("SPECIALNETS"):
                for words in statements(handle, []):
                    design.special_wires.extend(routed(words, special=True))
            elif line.startswith("NETS") and want_nets:
                for words in statements(handle, []):
                    name = words[1]
                    connections = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        connections.append((words[index + 1], words[index + 2]))
                        index += 4
                    design.nets[name] = connections
                    design.wires.extend((name,) + wire for wire in routed(words, special=False))
    if design.dbu is None or design.die is None:
        raise ReadError(f"{path}: no units or die area")
    return design


def read_pin(design, words):
    name = words[1]
    special = "SPECIAL" in words
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    # each port's rectangles take the placement that follows them
    shapes = []
    layer_rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            corner, index = points(words, index + 2)
            layer_rects.append((layer, corner[0], corner[1]))
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            corner, index = points(words, index + 1)
            orient = words[index]
            x, y = corner[0]
            for layer, low, high in layer_rects:
                a = ORIENTATIONS[orient](*low)
                b = ORIENTATIONS[orient](*high)
                shapes.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                       x + max(a[0], b[0]), y + max(a[1], b[1]))))
            layer_rects = []
        index += 1
    design.pins[name] = {"special": special, "use": use, "shapes": shapes}


def routed(words, special):
    """Wire segments (layer, x0, y0, x1, y1) of a net's ROUTED, FIXED and NEW paths."""
    segments = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            # a special wire has its width next, then options such as + SHAPE STRIPE
            if special and index < len(words) and words[index] not in ("(", "+"):
                index += 1
            while index + 2 < len(words) and words[index] == "+":
                index += 3
            corners, index = points(words, index)
            for start, end in zip(corners, corners[1:]):
                segments.append((layer, start[0], start[1], end[0], end[1]))
            if len(corners) == 1:
                segments.append((layer, corners[0][0], corners[0][1], corners[0][0], corners[0][1]))
            continue
        index += 1
    return segments


# geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(master, location, orient, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def core_box(design):
    if not design.rows:
        raise ReadError("the DEF has no rows")
    heights = sorted({row[1] for row in design.rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if row_height <= 0:
        raise ReadError("the DEF has a single row: no row height")
    low_x = min(x for x, *_ in design.rows)
    high_x = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in design.rows)
    return (low_x, heights[0], high_x, heights[-1] + row_height), row_height


def reference(settings, design):
    width = (design.die[2] - design.die[0]) / design.dbu
    return settings["reference_width"] if settings["reference_width"] > 0 else width


def check_outline(report, settings, design):
    width = (design.die[2] - design.die[0]) / design.dbu
    height = (design.die[3] - design.die[1]) / design.dbu
    ref = reference(settings, design)
    expected = settings["aspect_ratio"] * ref
    report.check("outline", abs(height - expected) <= 1.0 / design.dbu,
                 f"die {width:.3f} x {height:.3f} um, height {height / ref:.3f} times the "
                 f"reference width {ref:.3f} um (target {settings['aspect_ratio']:g})")
    if settings["die_width"] > 0:
        report.check("die width", abs(width - settings["die_width"]) <= 1.0 / design.dbu,
                     f"{width:.3f} um against the setting {settings['die_width']:.3f} um")
    # a revision narrower than the reference gives up at least the east strip
    if settings["reference_width"] > 0:
        limit = (1 - settings["east_strip"]) * ref
        report.check("east strip given up", width <= limit,
                     f"die width {width:.3f} um against at most {limit:.3f} um, the reference width "
                     f"{ref:.3f} um less {100 * settings['east_strip']:g}%")


def keepout_box(settings, design):
    dbu = design.dbu
    ref = reference(settings, design)
    height = (design.die[3] - design.die[1]) / dbu
    size = settings["keepout_size"]
    low_x = settings["keepout_x"] * ref - size / 2
    low_y = settings["keepout_y"] * height - size / 2
    return tuple(round(value * dbu) for value in (low_x, low_y, low_x + size, low_y + size))


def monitor_exit(settings, design):
    """The riser on M5 to M7 across the keep-out, and the corridor on M8 to the west edge."""
    keepout = keepout_box(settings, design)
    low = keepout[1] + round(settings["monitor_band_offset"] * design.dbu)
    high = low + round(settings["monitor_band_height"] * design.dbu)
    riser = (keepout[0], low, keepout[2], high)
    corridor = (design.die[0], low, keepout[2], high)
    return {"M5": riser, "M6": riser, "M7": riser, "M8": corridor}


def check_utilization(report, settings, floorplan, masters):
    dbu = floorplan.dbu
    used = 0.0
    for name, (master_name, _, _, _) in floorplan.components.items():
        master = masters.get(master_name)
        if master is None:
            raise ReadError(f"floorplan: no LEF view of {master_name} ({name})")
        used += master.width * master.height
    core, _ = core_box(floorplan)
    keepout = keepout_box(settings, floorplan)
    inside = (max(0, min(core[2], keepout[2]) - max(core[0], keepout[0])) *
              max(0, min(core[3], keepout[3]) - max(core[1], keepout[1])))
    free = ((core[2] - core[0]) * (core[3] - core[1]) - inside) / dbu / dbu
    utilization = used / free
    target = settings["utilization"]
    # a fixed outline (revision B) holds utilization to a ceiling, a solved one to the target
    if settings["die_width"] > 0:
        passed = utilization <= target
        goal = f"at most {100 * target:.1f}%"
    else:
        passed = abs(utilization - target) <= UTILIZATION_TOLERANCE
        goal = f"{100 * target:.1f}% +- {100 * UTILIZATION_TOLERANCE:.1f}"
    report.check("starting utilization", passed,
                 f"{100 * utilization:.2f}% ({used:.1f} um2 of {free:.1f} um2 in "
                 f"{len(floorplan.components)} instances; target {goal})")


def check_keepout(report, settings, design, masters):
    keepout = keepout_box(settings, design)
    text = "(%.3f %.3f) (%.3f %.3f)" % tuple(value / design.dbu for value in keepout)

    def covers(box):
        return all(abs(a - b) <= 1 for a, b in zip(box, keepout))

    placement = [box for kind, box in design.blockages if kind == "PLACEMENT" and covers(box)]
    report.check("keep-out placement blockage", bool(placement), f"18 x 18 um at {text}")
    for layer in BLOCKED_LAYERS:
        found = [box for kind, box in design.blockages if kind == layer and covers(box)]
        report.check(f"keep-out {layer} blockage", bool(found), f"at {text}")

    inside = []
    for name, (master_name, location, orient, _) in design.components.items():
        if location is None:
            continue
        box = component_box(masters[master_name], location, orient, design.dbu)
        if overlaps(box, keepout):
            inside.append(name)
    report.check("keep-out empty", not inside,
                 f"{len(inside)} instances in it" + (f", such as {inside[0]}" if inside else ""))

    _, row_height = core_box(design)
    rows = [name for x, y, count_x, _, step_x, name in design.rows
            if overlaps((x, y, x + count_x * step_x, y + row_height), keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows cross it")

    def crossing(wires):
        found = []
        for wire in wires:
            layer, x0, y0, x1, y1 = wire[-5:]
            if layer in BLOCKED_LAYERS:
                box = (min(x0, x1), min(y0, y1), max(x0, x1) + 1, max(y0, y1) + 1)
                if overlaps(box, keepout):
                    found.append(wire)
        return found

    signal = crossing(design.wires)
    special = crossing(design.special_wires)
    report.check("keep-out M1-M4 routing", not signal and not special,
                 f"{len(signal)} signal and {len(special)} supply segments on M1-M4 inside it"
                 + (f", such as net {signal[0][0]}" if signal else "")
                 + ("" if design.wires else " (no signal routing in this DEF yet)"))

    exit_boxes = monitor_exit(settings, design)
    for layer, box in exit_boxes.items():
        place = "riser" if layer != "M8" else "corridor"
        text = "(%.3f %.3f) (%.3f %.3f)" % tuple(value / design.dbu for value in box)
        found = [found for kind, found in design.blockages
                 if kind == layer and all(abs(a - b) <= 1 for a, b in zip(found, box))]
        report.check(f"monitor {place} {layer} blockage", bool(found), f"at {text}")

    def in_exit(wires):
        found = []
        for wire in wires:
            layer, x0, y0, x1, y1 = wire[-5:]
            box = (min(x0, x1), min(y0, y1), max(x0, x1) + 1, max(y0, y1) + 1)
            if layer in exit_boxes and overlaps(box, exit_boxes[layer]):
                found.append(wire)
        return found

    signal = in_exit(design.wires)
    special = in_exit(design.special_wires)
    report.check("monitor exit routing", not signal and not special,
                 f"{len(signal)} signal and {len(special)} supply segments in the riser on M5-M7 "
                 "or the corridor on M8"
                 + (f", such as net {signal[0][0]}" if signal else ""))


def edge_of(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges


def check_pins(report, settings, design, masters):
    ref = reference(settings, design)
    strip = round((1 - settings["east_strip"]) * ref * design.dbu)
    wrong = []
    unknown = []
    unplaced = []
    in_strip = []
    high_layer = []
    counts = defaultdict(int)
    for name, pin in design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if expected is None:
            unknown.append(name)
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        edges = set()
        for layer, box in pin["shapes"]:
            edges.update(edge_of(box, design.die))
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                high_layer.append(name)
            if expected != "east" and box[2] > strip:
                in_strip.append(name)
        if edges != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {expected}")
        counts[expected] += 1
    summary = ", ".join(f"{counts[side]} {side}" for side in ("west", "east", "north", "south"))
    report.check("pin sides", not wrong and not unknown and not unplaced,
                 summary + "".join(f"; {text}" for text in wrong[:5])
                 + (f"; {len(wrong)} on a wrong edge" if len(wrong) > 5 else "")
                 + (f"; ports without a side rule: {', '.join(unknown[:5])}" if unknown else "")
                 + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    report.check("pin layers", not high_layer,
                 f"{len(high_layer)} signal pins above M{TOP_SIGNAL_LAYER}"
                 + (f", such as {high_layer[0]}" if high_layer else ""))

    macros_in_strip = []
    for name, (master_name, location, orient, _) in design.components.items():
        master = masters[master_name]
        if master.block and location is not None:
            if component_box(master, location, orient, design.dbu)[2] > strip:
                macros_in_strip.append(name)
    report.check("east strip", not in_strip and not macros_in_strip,
                 f"x above {strip / design.dbu:.3f} um holds {len(in_strip)} non-east pins and "
                 f"{len(macros_in_strip)} macros"
                 + (f", such as {(in_strip + macros_in_strip)[0]}" if in_strip or macros_in_strip else ""))


def check_macros(report, design, masters, grid):
    grid_dbu = round((grid or 0.001) * design.dbu)
    core, row_height = core_box(design)
    site = min((row[4] for row in design.rows if row[4] > 0), default=1)
    count = 0
    wrong_side = []
    no_group = []
    off_grid = []
    off_sites = []
    unfixed = []
    for name, (master_name, location, orient, status) in sorted(design.components.items()):
        master = masters[master_name]
        if not master.block:
            continue
        count += 1
        if location is None or status != "FIXED":
            unfixed.append(name)
            continue
        facing = next((side for pattern, side in MACRO_FACING if pattern.search(name)), None)
        own_side = pin_side(master)
        if facing is None:
            no_group.append(name)
        elif own_side is None or turn(own_side, orient) != facing:
            actual = turn(own_side, orient) if own_side else "several edges"
            wrong_side.append(f"{name} {orient} faces {actual}, not {facing}")
        if location[0] % grid_dbu or location[1] % grid_dbu:
            off_grid.append(name)
        if (location[0] - core[0]) % site or (location[1] - core[1]) % row_height:
            off_sites.append(name)
    report.check("macro orientation", count > 0 and not wrong_side and not no_group,
                 f"{count} macros" + "".join(f"; {text}" for text in wrong_side[:4])
                 + (f"; in no planned group: {', '.join(no_group[:4])}" if no_group else ""))
    report.check("macro grid", not off_grid and not off_sites and not unfixed,
                 f"{count} macros fixed on the {grid or 0.001:g} um manufacturing grid and on "
                 f"sites and rows" + (f"; off the grid: {', '.join(off_grid[:4])}" if off_grid else "")
                 + (f"; off sites or rows: {', '.join(off_sites[:4])}" if off_sites else "")
                 + (f"; not fixed: {', '.join(unfixed[:4])}" if unfixed else ""))


def check_chains(report, design, masters):
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    port_net = {pin: net for (component, pin), net in pin_net.items() if component == "PIN"}

    def output_of(component):
        master = masters[design.components[component][0]]
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        return pin_net.get((component, outputs[0])) if len(outputs) == 1 else None

    def successors(net, seen):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        found = []
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master_name = design.components[component][0]
            if SEQUENTIAL.match(master_name) and pin == "SI":
                found.append(("flop", component))
            elif PASS_THROUGH.match(master_name) and masters[master_name].pins.get(pin) == "INPUT":
                following = output_of(component)
                if following and following not in seen:
                    seen.add(following)
                    found.extend(successors(following, seen))
        return found

    flops = {name for name, (master, *_) in design.components.items() if SEQUENTIAL.match(master)}
    non_scan = sorted(name for name in flops if not SCAN_FLOP.match(design.components[name][0]))
    lengths = []
    on_chain = set()
    problems = []
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] is not connected")
            lengths.append(0)
            continue
        net = start
        length = 0
        while True:
            hops = successors(net, {net})
            if len(hops) != 1:
                problems.append(f"chain {chain} branches or ends after {length} flip-flops "
                                f"({len(hops)} successors)")
                break
            kind, name = hops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                problems.append(f"chain {chain} meets {name} a second time")
                break
            on_chain.add(name)
            length += 1
            net = output_of(name)
            if net is None:
                problems.append(f"chain {chain}: {name} has no single output net")
                break
        lengths.append(length)
    # spare flip-flops stay off the chains, with their output open
    spares = {name for name in flops - on_chain
              if not any(len(design.nets.get(pin_net.get((name, pin)), [])) > 1
                         for pin, direction in masters[design.components[name][0]].pins.items()
                         if direction == "OUTPUT")}
    missing = flops - on_chain - spares
    report.check("scan chains", not problems and not missing and not non_scan,
                 f"{CHAINS} chains hold {len(on_chain)} of {len(flops)} flip-flops, "
                 f"{len(spares)} spares with open outputs on none"
                 + "".join(f"; {text}" for text in problems[:4])
                 + (f"; off every chain: {len(missing)}, such as {sorted(missing)[0]}" if missing else "")
                 + (f"; without scan: {len(non_scan)}, such as {non_scan[0]}" if non_scan else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    allowed = 1 + sum(lengths) // CHAINS // 100
    report.check("scan chain lengths", bool(lengths) and min(lengths) > 0 and spread <= allowed,
                 f"{min(lengths)} to {max(lengths)} flip-flops (spread at most {allowed})")

    # scan_en through its buffer tree, which may hold inverter pairs
    enable = port_net.get("scan_en")
    reached = set()
    inverted = set()
    pending = [(enable, False)] if enable else []
    seen = set(pending)
    while pending:
        net, parity = pending.pop()
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                continue
            master_name = design.components[component][0]
            if SEQUENTIAL.match(master_name) and pin == "SE":
                (inverted if parity else reached).add(component)
            elif PASS_THROUGH.match(master_name) and masters[master_name].pins.get(pin) == "INPUT":
                following = (output_of(component), parity != bool(INVERTER.match(master_name)))
                if following[0] and following not in seen:
                    seen.add(following)
                    pending.append(following)
    scan_flops = {name for name in flops - spares if SCAN_FLOP.match(design.components[name][0])}
    report.check("scan enable", scan_flops <= reached and not inverted,
                 f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} scan enables "
                 "off the spares"
                 + (f", {len(inverted)} inverted" if inverted else ""))


def check_layers(report, design, flow_dir):
    tops = routing_settings(flow_dir)
    too_high = [f"{name} M{top}" for name, top in tops if top > TOP_SIGNAL_LAYER]
    report.check("routing layer settings", bool(tops) and not too_high,
                 (f"signal layers end at M{max(top for _, top in tops)} in the flow" if tops
                  else f"no signal layer setting in {flow_dir}")
                 + (f"; above M{TOP_SIGNAL_LAYER}: {', '.join(too_high)}" if too_high else ""))

    high = [wire for wire in design.wires
            if layer_number(wire[1]) is None or layer_number(wire[1]) > TOP_SIGNAL_LAYER]
    report.check("signal routing layers", not high,
                 f"{len(design.wires)} signal segments, {len(high)} above M{TOP_SIGNAL_LAYER}"
                 + (f", such as net {high[0][0]} on {high[0][1]}" if high else ""))

    power_layers = {wire[0] for wire in design.special_wires}
    missing = [layer for layer in POWER_LAYERS if layer not in power_layers]
    report.check("power layers", not missing,
                 f"supply wires on {', '.join(sorted(power_layers, key=lambda name: layer_number(name) or 0))}"
                 + (f"; none on {', '.join(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", help="floorplan-stage DEF (default: 1_floorplan.def beside --def)")
    parser.add_argument("--settings", required=True, help="settings file of the revision")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"),
                        help="folder of the layout scripts")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    lef_files = args.lef or [platform / name for name in LEF_FILES]
    floorplan_def = args.floorplan_def or Path(args.def_file).with_name("1_floorplan.def")
    report = Report()
    try:
        settings = read_settings(args.settings)
        masters, grid, _ = read_lef(lef_files)
        floorplan = read_def(floorplan_def, want_nets=False)
        design = read_def(args.def_file)
        unknown = sorted({master for master, *_ in design.components.values() if master not in masters})
        if unknown:
            raise ReadError(f"{args.def_file}: no LEF view of {', '.join(unknown[:5])}")
        if not design.pins or not design.components or not design.nets:
            raise ReadError(f"{args.def_file}: no pins, components or nets")

        check_utilization(report, settings, floorplan, masters)
        check_outline(report, settings, design)
        check_keepout(report, settings, design, masters)
        check_pins(report, settings, design, masters)
        check_macros(report, design, masters, grid)
        check_chains(report, design, masters)
        check_layers(report, design, args.flow)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR cannot read: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
