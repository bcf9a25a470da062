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
SUPPLY_LAYER = "M9"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# the monitor's reserved rectangles: its square, the riser band across it and the corridor from it
# to the west edge
SQUARE_LAYERS = ("M1", "M2", "M3", "M4")
RISER_LAYERS = ("M5", "M6", "M7")
CORRIDOR_LAYERS = ("M8",)

# one port of each edge that a register takes or drives, and trf_rd_ready, which has a setup path
# through a full adder's carry-to-sum arc (below); --all-ports takes every port instead
ARC_INPUTS = ("trf_rd_data[0]", "l1_rsp_valid", "dsp_valid", "trf_rd_ready")
ARC_OUTPUTS = ("trf_wr_valid", "l1_req_valid", "cpl_valid")

# The shift views time the functional ports too, because their constraints leave scan_en free.
MODES = {
    "func": {"clock": "clk", "period": 833, "name": "functional",
             "ports": (ARC_INPUTS, ARC_OUTPUTS)},
    "shift": {"clock": "scan_clk", "period": 10000, "name": "scan shift",
              "ports": (ARC_INPUTS + ("scan_in[0]", "scan_en"), ARC_OUTPUTS + ("scan_out[0]",))},
}
BOUNDARY_SLEW_PS = 20
BOUNDARY_LOAD_FF = 5

# The model's arcs are interpolated in its tables, and an output's own net is folded into its
# arcs, which stays well under 1 ps at an index slew and the constraints' load. The model may be
# optimistic by 2 ps at most, well under the 14 ps of hold margin that the block is routed with.
# It may be pessimistic by 1% of the period, the bound that sign-off sets on rebuilt Liberty
# figures, since pessimism costs the top margin but hides no miss. Two causes of larger
# differences have been traced on this block's models: the router's timer, which writes the model,
# by default takes two inputs of a gate that one net drives as switching together (pessimistic by
# up to 10.2 ps at SS, through an AO32x1 or an AOI221xp5 with one net on two inputs), and the
# model's writer leaves out the arc from a full or half adder's inverted carry output to its sum
# output (CON to SN), which OpenSTA times, so a port's arc is optimistic where its worst path
# takes that arc. The views are written with joined inputs timed one by one. In release 1.2's
# revision A at SS, trf_rd_ready's path through an adder's CON to SN arc is 27 ps shorter than its
# worst setup path, so the arc does not set the model.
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


# DEF: die, instances, pins, blockages, and the wires and vias that enter a reserved rectangle

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"\(\s*({NUMBER}|\*)\s+({NUMBER}|\*)(?:\s+{NUMBER})?\s*\)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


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


def placed(origin, orient, box):
    a = flip(orient, box[0], box[1])
    b = flip(orient, box[2], box[3])
    return (origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
            origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1]))


def bounding(corners):
    return (min(x for x, _ in corners), min(y for _, y in corners),
            max(x for x, _ in corners), max(y for _, y in corners))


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
                pin["shapes"].append((layer, placed(origin, orient, (*low, *high))))
            pending = []
        index += 1
    return pin


def def_via(words):
    """Shapes of a via of the DEF's own, from its rectangles or from its via rule's parameters."""
    if "VIARULE" not in words:
        shapes = []
        index = 2
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                layer = words[index + 1]
                corners, index = points(words, index + 2)
                shapes.append((layer, bounding(corners)))
                continue
            index += 1
        return shapes

    def values(key, count, default=0.0):
        if key not in words:
            return [default] * count
        index = words.index(key) + 1
        return [float(value) for value in words[index:index + count]]

    index = words.index("LAYERS") + 1
    bottom, _, top = words[index:index + 3]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    rows, columns = values("ROWCOL", 2, 1.0)
    enclosure = values("ENCLOSURE", 4)
    offset = values("OFFSET", 4)
    origin = values("ORIGIN", 2)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, side in ((bottom, 0), (top, 2)):
        x = origin[0] + offset[side]
        y = origin[1] + offset[side + 1]
        grow_x = half_x + enclosure[side]
        grow_y = half_y + enclosure[side + 1]
        shapes.append((layer, (x - grow_x, y - grow_y, x + grow_x, y + grow_y)))
    return shapes


def segment(start, end, width, special):
    """A wire's rectangle between two points. A regular wire runs on by half its width past each
    end unless the point gives its own extension, and a special wire ends flush."""
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width / 2
    default = 0 if special else half
    ext0 = default if ext0 is None else ext0
    ext1 = default if ext1 is None else ext1
    if y0 == y1:
        (low, low_ext), (high, high_ext) = sorted([(x0, ext0), (x1, ext1)])
        return (low - low_ext, y0 - half, high + high_ext, y0 + half)
    if x0 == x1:
        (low, low_ext), (high, high_ext) = sorted([(y0, ext0), (y1, ext1)])
        return (x0 - half, low - low_ext, x0 + half, high + high_ext)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def net_shapes(words, special, tech, vias, rules):
    """Every wire, patch and via of one net's routing as (kind, layer, box), a via once on each of
    its metal layers."""
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
    layer = None
    width = 0
    last = None
    virtual = False
    index = 0
    count = len(words)

    def default_width(name, rule_name):
        return rules.get(rule_name, {}).get(name, tech["widths"].get(name, 0))

    while index < count:
        word = words[index]
        starts = word == "NEW" or (word in WIRE_STARTS and index > 0 and words[index - 1] == "+")
        if starts:
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = default_width(layer, rule)
            last = None
            continue
        if layer is None:
            index += 1
            continue
        if word == "+":
            keyword = words[index + 1] if index + 1 < count else ""
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if special and keyword in ("RECT", "POLYGON"):
                name = words[index + 2]
                corners, index = points(words, index + 3)
                yield "wire", name, bounding(corners)
                continue
            layer = None
            index += 1
            continue
        if word == ";":
            break
        if word == "TAPER":
            width = default_width(layer, None)
        elif word == "TAPERRULE":
            width = default_width(layer, words[index + 1])
            index += 1
        elif word in ("STYLE", "MASK"):
            index += 1
        elif word == "VIRTUAL":
            virtual = True
        elif word == "RECT" and not special:
            if words[index + 1] != "(" or last is None:
                raise ReadError(f"a patch without a point in {words[1]}")
            dx0, dy0, dx1, dy1 = (int(float(value)) for value in words[index + 2:index + 6])
            yield "wire", layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            index += 7
            continue
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(float(values[0]))
            y = last[1] if values[1] == "*" else int(float(values[1]))
            point = (x, y, int(float(values[2])) if len(values) > 2 else None)
            if last is not None and not virtual:
                yield "wire", layer, segment(last, point, width, special)
            last = point
            virtual = False
            index = close + 1
            continue
        else:
            shapes = vias.get(word) or tech["vias"].get(word)
            if shapes is None or last is None:
                raise ReadError(f"net {words[1]}: unknown via or word {word}")
            index += 1
            orient = "N"
            if index < count and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            origins = [last[:2]]
            if index < count and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                origins = [(last[0] + column * step_x, last[1] + row * step_y)
                           for column in range(columns) for row in range(rows)]
                index += 7
            metals = [name for name, _ in shapes if tech["types"].get(name) == "ROUTING"]
            for origin in origins:
                for name, box in shapes:
                    if name in metals:
                        yield "via", name, placed(origin, orient, box)
            if layer in metals and len(set(metals)) == 2:
                layer = next(name for name in metals if name != layer)
                if not special:
                    width = default_width(layer, rule)
            last = (last[0], last[1], None)
            continue
        index += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_def(path, tech):
    design = {"dbu": None, "die": None, "pins": {}, "blockages": [], "placement_blockages": [],
              "instances": [], "supply_wires": [], "corridor_straps": [], "intrusions": [], "wiring_shapes": 0}
    vias = {}
    rules = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        lines = (raw.strip() for raw in handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
                tech = scaled(tech, design["dbu"])
            elif line.startswith("DIEAREA"):
                design["die"] = bounding([(int(x), int(y)) for x, y in POINT.findall(line)])
            elif line.startswith("VIAS "):
                for words in def_statements(lines):
                    vias[words[1]] = def_via(words)
            elif line.startswith("NONDEFAULTRULES "):
                for words in def_statements(lines):
                    widths = rules.setdefault(words[1], {})
                    for index, word in enumerate(words):
                        if word == "LAYER" and words[index + 2] == "WIDTH":
                            widths[words[index + 1]] = int(words[index + 3])
            elif line.startswith("COMPONENTS "):
                for words in def_statements(lines):
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in words:
                            (origin,), index = points(words, words.index(status) + 1)
                            design["instances"].append((words[1], words[2], origin, words[index]))
            elif line.startswith("PINS "):
                for words in def_statements(lines):
                    pin = def_pin(words)
                    design["pins"][pin["name"]] = pin
            elif line.startswith("BLOCKAGES "):
                if design["wiring_shapes"]:
                    raise ReadError(f"{path}: blockages after the wiring")
                for words in def_statements(lines):
                    if "RECT" not in words:
                        continue
                    corners, _ = points(words, words.index("RECT") + 1)
                    if words[1] == "LAYER":
                        design["blockages"].append((words[2], bounding(corners)))
                    elif words[1] == "PLACEMENT":
                        design["placement_blockages"].append(bounding(corners))
            elif line.startswith("FILLS "):
                for words in def_statements(lines):
                    if words[1] == "LAYER" and "RECT" in words:
                        corners, _ = points(words, words.index("RECT") + 1)
                        box = bounding(corners)
                        if any(overlaps(box, rect) for layer, rect in design["blockages"] if layer == words[2]):
                            design["intrusions"].append(("metal", "fill", words[2], box))
            elif line.startswith(("SPECIALNETS ", "NETS ")):
                special = line.startswith("SPECIAL")
                reserved = {}
                for layer, box in design["blockages"]:
                    reserved.setdefault(layer, []).append(box)
                for words in def_statements(lines):
                    for kind, layer, box in net_shapes(words, special, tech, vias, rules):
                        design["wiring_shapes"] += 1
                        if special and kind == "wire" and layer == SUPPLY_LAYER:
                            design["supply_wires"].append((words[1], box))
                        if special and kind == "wire" and layer in CORRIDOR_LAYERS:
                            design["corridor_straps"].append(box)
                        if any(overlaps(box, rect) for rect in reserved.get(layer, ())):
                            name = ("special " if special else "signal ") + kind
                            design["intrusions"].append((name, words[1].replace("\\", ""), layer, box))
    if design["dbu"] is None or design["die"] is None or not design["pins"]:
        raise ReadError(f"{path}: no units, die area or pins")
    return design


# technology and cell LEFs: layer types and widths, fixed vias, cell sizes

def read_tech_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    tech = {"types": {}, "widths": {}, "vias": {}}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        tech["types"][name] = kind.group(1) if kind else None
        width = re.search(rf"^\s*WIDTH ({NUMBER})\s*;", body, re.M)
        if width:
            tech["widths"][name] = float(width.group(1))
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
        tech["vias"][name] = [(layer, rect) for layer, rect in layer_rects(body)]
    if not tech["widths"]:
        raise ReadError(f"{path}: no routing layer widths")
    return tech


def scaled(tech, dbu):
    """The technology in database units."""
    return {"types": tech["types"],
            "widths": {name: round(width * dbu) for name, width in tech["widths"].items()},
            "vias": {name: [(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in shapes]
                     for name, shapes in tech["vias"].items()}}


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        with handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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

    # each layer closed over the die but exactly where the DEF reserves it for the monitor
    reserved = reserved_by_layer(design)
    wrong = [layer for layer in OBSTRUCTED_LAYERS
             if not covers_exactly(lef["obstructions"].get(layer, []), die, reserved.get(layer, []))]
    openings = ", ".join(f"{layer} {len(reserved.get(layer, []))}" for layer in OBSTRUCTED_LAYERS)
    report.check("lef obstruction cover", not wrong,
                 f"the die, open exactly at the DEF's reserved rectangles ({openings})" if not wrong
                 else f"{', '.join(wrong)} not open exactly at the DEF's reserved rectangles ({openings})")


def reserved_by_layer(design):
    reserved = {}
    for layer, box in design["blockages"]:
        reserved.setdefault(layer, []).append(to_um(design, box))
    return reserved


def describe(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def check_reserve(report, design):
    """The monitor's square on M1 to M4 and in placement, its riser across the square on M5 to M7,
    and its corridor on M8 from the west edge to the square's east side, at the riser's height."""
    reserved = reserved_by_layer(design)
    faults = []

    def one(layers, kind):
        boxes = {layer: reserved.get(layer, []) for layer in layers}
        if any(len(found) != 1 for found in boxes.values()) or len({found[0] for found in boxes.values()}) != 1:
            counts = ", ".join(f"{len(found)} on {layer}" for layer, found in boxes.items())
            faults.append(f"no single {kind} on {', '.join(layers)} ({counts})")
            return None
        return boxes[layers[0]][0]

    square = one(SQUARE_LAYERS, "square")
    riser = one(RISER_LAYERS, "riser band")
    corridor = one(CORRIDOR_LAYERS, "corridor")
    placement = sorted(to_um(design, box) for box in design["placement_blockages"])
    if square and placement != [square]:
        faults.append(f"the placement blockages ({len(placement)}) are not the square")
    if square and riser and not (same_box((riser[0], riser[2]), (square[0], square[2]))
                                 and riser[1] >= square[1] and riser[3] <= square[3]):
        faults.append(f"the riser band {describe(riser)} does not cross the square {describe(square)}")
    if square and riser and corridor and not (same_box((corridor[0], corridor[2]), (0.0, square[2]))
                                              and same_box((corridor[1], corridor[3]), (riser[1], riser[3]))):
        faults.append(f"the corridor {describe(corridor)} does not run from the west edge to the square's "
                      "east side at the riser band's height")
    others = sorted(set(reserved) - set(SQUARE_LAYERS + RISER_LAYERS + CORRIDOR_LAYERS))
    if others:
        faults.append(f"blockages on {', '.join(others)} too")

    detail = (f"square {describe(square)} on M1 to M4 and in placement, riser band {describe(riser)} on M5 to M7, "
              f"corridor {describe(corridor)} on M8" if not faults else "; ".join(faults))
    if not faults:
        straps = [to_um(design, box) for box in design["corridor_straps"]]
        gaps = [max(strap[1] - corridor[3], corridor[1] - strap[3]) for strap in straps
                if strap[0] < corridor[2] and strap[2] > corridor[0]]
        if gaps:
            detail += f", {min(gaps):.3f} um clear of the nearest strap"
    report.check("monitor exit reserve", not faults, detail)


def check_reserved_clear(report, design, cell_sizes):
    """No wire, via, pin or placed instance of the block within a reserved rectangle of its layer.
    Cells use M1 to M4, so an instance that overlaps the reserve on those layers is in it."""
    found = [(layer, f"{kind} {name} on {layer} at {describe(to_um(design, box))}")
             for kind, name, layer, box in design["intrusions"]]
    reserved = {}
    for layer, box in design["blockages"]:
        reserved.setdefault(layer, []).append(box)
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            if any(overlaps(box, rect) for rect in reserved.get(layer, ())):
                found.append((layer, f"pin {name} on {layer} at {describe(to_um(design, box))}"))
    cell_reserve = [rect for layer in SQUARE_LAYERS for rect in reserved.get(layer, ())]
    unknown = set()
    dbu = design["dbu"]
    for name, master, origin, orient in design["instances"]:
        if master not in cell_sizes:
            unknown.add(master)
            continue
        width, height = (round(value * dbu) for value in cell_sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (origin[0], origin[1], origin[0] + width, origin[1] + height)
        if any(overlaps(box, rect) for rect in cell_reserve):
            found.append(("placement", f"instance {name} ({master}) at {describe(to_um(design, box))}"))
    if unknown:
        raise ReadError(f"no size for {first(sorted(unknown))}")
    counts = {}
    for layer, _ in found:
        counts[layer] = counts.get(layer, 0) + 1
    report.check("monitor exit clear", not found,
                 f"none of {design['wiring_shapes']} wire and via shapes, {len(design['pins'])} pins and "
                 f"{len(design['instances'])} instances in a reserved rectangle of its layer" if not found
                 else f"{len(found)} in a reserved rectangle ({', '.join(f'{layer} {count}' for layer, count in sorted(counts.items()))}): "
                      f"{first(text for _, text in found)}")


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

def run_side(side, views, platform, log, mode=None, corner=None, wrapper=None, sdc=None, ports=((), ())):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_VIEWS=str(views), PLATFORM_DIR=str(platform),
                       CHECK_INPUTS=" ".join(ports[0]), CHECK_OUTPUTS=" ".join(ports[1]),
                       CHECK_SLEW=str(BOUNDARY_SLEW_PS), CHECK_LOAD=str(BOUNDARY_LOAD_FF))
    if mode:
        environment.update(CHECK_MODE=mode, CHECK_CLOCK=MODES[mode]["clock"], CHECK_PERIOD=str(MODES[mode]["period"]))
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


def write_wrapper(path, lef, ports):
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


def time_view(views, mode, corner, platform, sdc, work, ports):
    wrapper = work / "tma_wrapper.v"
    model = run_side("model", views, platform, work / f"model_{mode}_{corner}.log", mode, corner, wrapper,
                     ports=ports)
    block = run_side("block", views, platform, work / f"block_{mode}_{corner}.log", mode, corner, sdc=sdc,
                     ports=ports)
    return model + block


def every_port(lef):
    """Every signal input but the clock, and every output, from the abstract."""
    signals = [(name, pin["direction"].lower()) for name, pin in lef["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and name != "clk"]
    return (tuple(name for name, direction in signals if direction == "input"),
            tuple(name for name, direction in signals if direction == "output"))


def extremes(rows):
    """The most optimistic and the most pessimistic arc, as (pessimism ps, label)."""
    signed = [(PESSIMISTIC_SIGN[label.split()[1]] * difference, label)
              for label, _, _, difference in rows if difference is not None]
    if not signed:
        return None, None
    return min(signed), max(signed)


def check_liberty(report, views, platform, sdcs, lef, jobs, work, all_ports=False, corners=CORNERS):
    ports = {mode: every_port(lef) if all_ports else MODES[mode]["ports"] for mode in sdcs}
    union = tuple(tuple(dict.fromkeys(name for mode in ports for name in ports[mode][side])) for side in (0, 1))
    write_wrapper(work / "tma_wrapper.v", lef, union)
    views_list = [(mode, corner) for mode in sdcs for corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(views_list, pool.map(
            lambda view: time_view(views, *view, platform, sdcs[view[0]], work, ports[view[0]]), views_list)))
    expected = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    for (mode, corner), (model_code, model_log, block_code, block_log) in results.items():
        name = f"liberty {mode} {corner}"
        complaints = [line for line in model_log.splitlines() if re.match(r"(Error|Warning)", line)]
        report.check(f"{name} read", model_code == 0 and not complaints,
                     "read back by the timer without a warning" if model_code == 0 and not complaints
                     else first(complaints, 2) or f"the timer exited {model_code}")
        library = views / f"tma_{mode}_{corner}.lib"
        header = re.search(r'^\s*comment : "([^"]*)";', library.read_text(errors="replace")[:4000], re.M)
        report.check(f"{name} header",
                     bool(header) and "estimate" in header.group(1) and f"{MODES[mode]['name']} mode" in header.group(1),
                     header.group(1) if header else "no comment in the library header")
        pins = liberty_pins(model_log)
        wrong = sorted(pin for pin in set(pins) | set(expected) if pins.get(pin) != expected.get(pin))
        report.check(f"{name} pins", not wrong, f"{len(pins)} pins with the LEF's directions"
                     if not wrong else f"{len(wrong)} differ from the LEF: {first(wrong)}")
        if block_code != 0 or re.search(r"^Error", block_log, re.M):
            report.check(f"{name} arcs", False, f"the block could not be timed, see {work}/block_{mode}_{corner}.log")
            continue
        rows, misses = compare_arcs(read_arcs(model_log), read_arcs(block_log), unconstrained_ok=all_ports)
        untimed = sum(1 for row in rows if row[1] is None and row[2] is None)
        for label, ours, theirs, difference in rows:
            if difference is not None and (not all_ports or abs(difference) > 0.5):
                print(f"  {mode} {corner} {label:34s} model {ours:9.2f}  block {theirs:9.2f}  {difference:+6.2f} ps")
        optimistic, pessimistic = extremes(rows)
        spread = (f"most optimistic {-optimistic[0]:.2f} ps ({optimistic[1]}), "
                  f"most pessimistic {pessimistic[0]:.2f} ps ({pessimistic[1]})") if optimistic else "no arc on both sides"
        bounds = f"{OPTIMISM_PS} ps optimistic and {PESSIMISM_PS} ps pessimistic"
        untimed_note = f" ({untimed} timed on neither side)" if untimed else ""
        report.check(f"{name} arcs", not misses and rows,
                     f"{len(rows)} arcs{untimed_note} within {bounds} of the block, {spread}"
                     if not misses and rows else (f"{len(misses)} beyond {bounds}: {first(misses)}; {spread}"
                                                  if misses else "no arcs reported"))


def platform_lefs(platform):
    folder = platform / "lef"
    tech = folder / "asap7_tech_1x_201209.lef"
    return tech, sorted(str(path) for path in folder.glob("*.lef") if path != tech)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--sdc", help="constraints the functional views were written from; without it and "
                        "--shift-sdc, no timing")
    parser.add_argument("--shift-sdc", help="constraints the shift views were written from")
    parser.add_argument("--lef", help="abstract (default: tma.lef in the views)")
    parser.add_argument("--pins", help="pin table (default: tma_pins.csv in the views)")
    parser.add_argument("--reference-pins", help="pin table of revision A, for another revision")
    parser.add_argument("--tech-lef", help="technology LEF (default: the platform's)")
    parser.add_argument("--cell-lef", action="append", help="LEF with cell sizes (default: every other LEF of "
                        "the platform); may be repeated")
    parser.add_argument("--corner", action="append", choices=CORNERS,
                        help="time this corner only (default: every corner); may be repeated")
    parser.add_argument("--jobs", type=int, default=1, help="views timed at once")
    parser.add_argument("--all-ports", action="store_true",
                        help="compare the arcs of every port, not one of each edge (about half an hour a view)")
    args = parser.parse_args()

    views = Path(args.views)
    platform = Path(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    tech_lef, cell_lefs = platform_lefs(platform)
    work = views / ("check_all" if args.all_ports else "check")
    sdcs = {mode: sdc for mode, sdc in (("func", args.sdc), ("shift", args.shift_sdc)) if sdc}
    report = Report()
    try:
        design = read_def(args.def_file, read_tech_lef(args.tech_lef or tech_lef))
        check_reserve(report, design)
        check_reserved_clear(report, design, read_cell_sizes(args.cell_lef or cell_lefs))
        lef = read_lef(args.lef or views / "tma.lef")
        check_lef(report, lef, design)
        check_supply(report, lef, design)
        table = read_pin_table(args.pins or views / "tma_pins.csv")
        check_pin_table(report, table, design)
        if args.reference_pins:
            check_reference_pins(report, table, read_pin_table(args.reference_pins))

        if sdcs:
            work.mkdir(exist_ok=True)
            code, text = run_side("lef", views, platform, work / "lef.log")
            complaints = [line for line in text.splitlines() if re.match(r"\[(ERROR|WARNING)", line)]
            count = re.search(r"^lef pins (\d+)$", text, re.M)
            report.check("lef read", code == 0 and not complaints and count,
                         f"{count.group(1)} pins in OpenROAD" if code == 0 and not complaints and count
                         else first(complaints, 2) or f"OpenROAD exited {code}")
            check_liberty(report, views, platform, sdcs, lef, args.jobs, work, args.all_ports,
                          tuple(args.corner or CORNERS))
    except (ReadError, OSError) as error:
        print(f"ERROR cannot read: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
