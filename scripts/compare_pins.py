#!/usr/bin/env python3
"""Pins of a revision of tma against the reference revision; exit 1 on a difference, 2 on a read error."""

import argparse
import csv
import re
import sys
from pathlib import Path

from pin_table import ORIENTATIONS, edge, natural_key

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
EDGES = ("west", "east", "south", "north")
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}
SHOWN = 5


class ReadError(Exception):
    pass


class Pins:
    """Signal pins in nm: name -> (edge, layer, centre, shapes); shapes are None for a table."""

    def __init__(self):
        self.die = None
        self.pins = {}


def to_nm(value, units):
    return round(float(value) * 1000 / units)


def read_def(path):
    pins = Pins()
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(rf"DIEAREA\s+{POINT}\s+{POINT}", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ReadError(f"{path}: no units, die area or pins")
    units = int(units.group(1))
    pins.die = tuple(to_nm(value, units) for value in die.groups())

    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        place = re.search(rf"\+ (?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+)", entry)
        rects = re.findall(rf"\+ LAYER (\S+)(?:\s+\+\s+\S+\s+\S+)?\s+{POINT}\s+{POINT}", entry)
        if not place or not rects:
            continue
        origin = (float(place.group(1)), float(place.group(2)))
        a, b, c, d = ORIENTATIONS[place.group(3)]
        shapes = []
        for layer, *corners in rects:
            x1, y1, x2, y2 = (float(value) for value in corners)
            ends = [(origin[0] + a * x + b * y, origin[1] + c * x + d * y) for x, y in ((x1, y1), (x2, y2))]
            box = (min(x for x, _ in ends), min(y for _, y in ends), max(x for x, _ in ends), max(y for _, y in ends))
            shapes.append((layer, tuple(to_nm(value, units) for value in box)))
        shapes.sort()
        layer, box = shapes[0]
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        side = edge([value / 1000 for value in pins.die], centre[0] / 1000, centre[1] / 1000)
        pins.pins[name.group(1).replace("\\", "")] = (side, layer, centre, tuple(shapes))
    if not pins.pins:
        raise ReadError(f"{path}: no signal pins")
    return pins


def read_table(path):
    pins = Pins()
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"pin", "edge", "layer", "x", "y"} <= set(rows[0]):
        raise ReadError(f"{path}: not a pin table (pin, edge, layer, x, y)")
    for row in rows:
        centre = (to_nm(row["x"], 1), to_nm(row["y"], 1))
        pins.pins[row["pin"]] = (row["edge"], row["layer"], centre, None)
    return pins


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    try:
        return read_def(path) if path.suffix.lower() == ".def" else read_table(path)
    except (OSError, ValueError, KeyError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}") from error


def relative(shapes, centre):
    return tuple((layer, (box[0] - centre[0], box[1] - centre[1], box[2] - centre[0], box[3] - centre[1]))
                 for layer, box in shapes)


def um(nm):
    return f"{nm / 1000:.3f}"


def order_along(pins, side):
    names = [name for name, pin in pins.items() if pin[0] == side]
    return sorted(names, key=lambda name: (pins[name][2][ALONG[side]], natural_key(name)))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {detail}"
              + "".join(f"; {text}" for text in problems[:SHOWN])
              + (f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""))
        if problems:
            self.failures += 1


def compare(report, reference, revision, moving):
    old, new = reference.pins, revision.pins
    missing = sorted(set(old) - set(new), key=natural_key)
    extra = sorted(set(new) - set(old), key=natural_key)
    report.check("pin set", [f"{name} missing" for name in missing] + [f"{name} added" for name in extra],
                 f"{len(old)} pins in the reference, {len(new)} in the revision")
    common = [name for name in sorted(old, key=natural_key) if name in new]
    both_def = reference.die is not None and revision.die is not None

    # the outline keeps every edge but the moving one
    shift = None
    if both_def:
        index = {"west": 0, "south": 1, "east": 2, "north": 3}
        moved = [side for side in EDGES if reference.die[index[side]] != revision.die[index[side]]]
        shift = revision.die[index[moving]] - reference.die[index[moving]]
        report.check("outline", [f"the {side} edge moved" for side in moved if side != moving],
                     f"die {um(reference.die[2] - reference.die[0])} x {um(reference.die[3] - reference.die[1])} um "
                     f"against {um(revision.die[2] - revision.die[0])} x {um(revision.die[3] - revision.die[1])} um, "
                     f"the {moving} edge moved by {um(shift)} um")

    # pins off the moving edge stay exactly where they are
    problems = []
    fixed = [name for name in common if old[name][0] != moving]
    for name in fixed:
        side, layer, centre, shapes = old[name]
        new_side, new_layer, new_centre, new_shapes = new[name]
        if new_side != side:
            problems.append(f"{name} on the {new_side} edge, not {side}")
        elif new_layer != layer:
            problems.append(f"{name} on {new_layer}, not {layer}")
        elif new_centre != centre:
            problems.append(f"{name} at ({um(new_centre[0])}, {um(new_centre[1])}), "
                            f"not ({um(centre[0])}, {um(centre[1])})")
        elif shapes is not None and new_shapes is not None and new_shapes != shapes:
            problems.append(f"{name} has another shape")
    report.check("fixed pins", problems,
                 f"{len(fixed)} pins off the {moving} edge keep edge, layer and coordinates"
                 + (" and shapes" if both_def else ""))

    # pins on the moving edge keep layer, place along the edge and shape, and move with the edge
    problems = []
    shifts = {}
    across = 1 - ALONG[moving]
    edge_pins = [name for name in common if old[name][0] == moving]
    for name in edge_pins:
        side, layer, centre, shapes = old[name]
        new_side, new_layer, new_centre, new_shapes = new[name]
        if new_side != moving:
            problems.append(f"{name} on the {new_side} edge, not {moving}")
        elif new_layer != layer:
            problems.append(f"{name} on {new_layer}, not {layer}")
        elif new_centre[ALONG[moving]] != centre[ALONG[moving]]:
            problems.append(f"{name} at {um(new_centre[ALONG[moving]])} um along the edge, "
                            f"not {um(centre[ALONG[moving]])}")
        elif shapes is not None and new_shapes is not None \
                and relative(new_shapes, new_centre) != relative(shapes, centre):
            problems.append(f"{name} has another shape")
        else:
            shifts.setdefault(new_centre[across] - centre[across], []).append(name)
    if len(shifts) > 1:
        common_shift = max(shifts, key=lambda value: len(shifts[value]))
        for value, names in shifts.items():
            if value != common_shift:
                problems.extend(f"{name} moved by {um(value)} um, not {um(common_shift)}" for name in names)
    elif shift is not None and shifts and next(iter(shifts)) != shift:
        problems.append(f"the pins moved by {um(next(iter(shifts)))} um, the edge by {um(shift)} um")
    report.check(f"{moving} pins", problems,
                 f"{len(edge_pins)} pins keep layer"
                 + (", place along the edge and shape" if both_def else " and place along the edge")
                 + (f", moved by {um(next(iter(shifts)))} um" if len(shifts) == 1 else ""))

    # their order along the edge
    old_order = [name for name in order_along(old, moving) if name in new]
    new_order = [name for name in order_along(new, moving) if name in old]
    problems = [f"position {index}: {after} where the reference has {before}"
                for index, (before, after) in enumerate(zip(old_order, new_order)) if before != after]
    if len(old_order) != len(new_order):
        problems.append(f"{len(new_order)} pins on the edge, not {len(old_order)}")
    report.check(f"{moving} pin order", problems, f"{len(old_order)} pins in the reference's order")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="DEF, or pin table written by pin_table.py, of the reference revision")
    parser.add_argument("revision", help="DEF or pin table of the revision under test, of the same kind")
    parser.add_argument("--moving-edge", choices=EDGES, default="east",
                        help="the edge whose pins move with it (default: east)")
    args = parser.parse_args()

    report = Report()
    try:
        reference = read(args.reference)
        revision = read(args.revision)
        # a table rounds the centres to 1 nm, so it is compared only with another table
        if (reference.die is None) != (revision.die is None):
            raise ReadError("one input is a DEF and the other a pin table")
    except ReadError as error:
        print(f"ERROR cannot read: {error}")
        return 2
    compare(report, reference, revision, args.moving_edge)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
