#!/usr/bin/env python3
"""Signal pins of a placed or routed DEF as CSV: pin, edge, layer, x, y (pin centre, um)."""

import argparse
import csv
import re
import sys

# DEF orientations as (a, b, c, d): x' = a*x + b*y, y' = c*x + d*y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(rf"DIEAREA\s+{POINT}\s+{POINT}", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

    pins = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(rf"\+ LAYER (\S+)(?:\s+\+\s+\S+\s+\S+)?\s+{POINT}\s+{POINT}", entry)
        place = re.search(rf"\+ (?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+)", entry)
        if not layer or not place:
            continue
        x1, y1, x2, y2 = (float(value) for value in layer.groups()[1:])
        a, b, c, d = ORIENTATIONS[place.group(3)]
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        x = (float(place.group(1)) + a * centre_x + b * centre_y) / units
        y = (float(place.group(2)) + c * centre_x + d * centre_y) / units
        pins.append((name.group(1).replace("\\", ""), layer.group(1), x, y))
    return die, pins


def edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# bus bits in numeric order
def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "x", "y"])
        for name, layer, x, y in sorted(pins, key=lambda pin: natural_key(pin[0])):
            writer.writerow([name, edge(die, x, y), layer, f"{x:.3f}", f"{y:.3f}"])


if __name__ == "__main__":
    main()
