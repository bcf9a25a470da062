#!/usr/bin/env python3
"""Hold the flow's final reports to the sign-off targets that CI judges on every landing."""

import argparse
import re
import sys
from pathlib import Path

PORT_SKEW_PS = 30.0
# sign-off has read up to this much less slack than the flow's own extraction
SETUP_GAP_PS = 8.0
HOLD_GAP_PS = 8.6
SLVT_SHARE_PCT = 28.0
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PORT_EDGES = ("west", "east", "north")
SPARE_PREFIX = "spare_"
# the pending row of a figure that the project lists under another name
PENDING_NAMES = {"flow_utilization_pct": "floorplan:utilization:closed"}
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def find_all(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise ValueError(f"no line for {what}")
    return found


def measure(report, route_log):
    figures = {}

    # timing of every mode and corner
    figures["flow_setup_slack"] = float(find_all(r"^worst slack max (\S+)", report, "setup slack")[-1])
    figures["flow_hold_slack"] = float(find_all(r"^worst slack min (\S+)", report, "hold slack")[-1])

    # structural checks of the final database
    for name in ("unconstrained", "placement", "unrouted", "supply"):
        figures[f"flow_{name}"] = int(find_all(rf"^check {name} (\d+)$", report, f"check {name}")[-1])

    # router
    figures["flow_router_violations"] = int(find_all(r"^router violations: (\d+)", route_log, "router violations")[-1])

    # placed cells without taps and fill, and the threshold mix
    figures["flow_cells"] = int(find_all(r"^6_final: \d+ instances, (\d+) cells", report, "cell count")[-1])
    figures["flow_slvt_pct"] = float(find_all(r"SLVT (\S+)%", report, "SLVT share")[-1])
    figures["flow_utilization_pct"] = float(find_all(r"^6_final utilization: (\S+)%", report, "utilization")[-1])
    skews = find_all(r"port registers worst ([+-]?\S+) ", report, "port register skew")
    figures["flow_port_skew_ps"] = max(abs(float(value)) for value in skews)

    # port register skew against the mean of each edge, in every mode and corner
    pattern = r"^\S+ port skew (\w+) (\w+) (\w+): \d+ registers, mean \S+ ps, worst ([+-]?\S+) ps from the edge mean"
    edges = find_all(pattern, report, "port skew per edge")
    found = {(mode, corner, edge) for mode, corner, edge, _ in edges}
    for mode in MODES:
        for corner in CORNERS:
            for edge in PORT_EDGES:
                if (mode, corner, edge) not in found:
                    raise ValueError(f"no line for port skew at {mode} {corner} {edge}")
    figures["flow_port_edge_skew_ps"] = max(abs(float(worst)) for *_, worst in edges)
    return figures


def read_spares(path):
    """Master, status, location and orientation of every spare cell in a DEF's components."""
    spares = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) > 2 and words[1].startswith(SPARE_PREFIX):
                match = PLACEMENT.search(statement)
                spares[words[1]] = (words[2], *(match.groups() if match else ("UNPLACED",)))
            statement = ""
    if not inside:
        raise ValueError(f"no components in {path}")
    return spares


SPARE_OUTPUTS = {"Y", "QN", "H"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_spare_nets(path):
    """The nets of a DEF that hold a spare cell's pin, each as (use, [(instance, pin), ...]) with
    every pin of the net."""
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                if SPARE_PREFIX not in text:
                    continue
                name = text.split()[1]
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                head = text.split("+", 1)[0]
                nets[name] = (use.group(1) if use else "SIGNAL", PIN.findall(head))
    if not inside:
        raise ValueError(f"no nets in {path}")
    return nets


def spare_connection_faults(nets):
    """Spare cells' pins that break their ties: an output on a net, a group's tie net that holds a
    pin of another cell or lacks its tie cell, or a spare pin on any other net but a flip-flop's
    clock on a clock net."""
    faults = []
    for name, (use, pins) in sorted(nets.items()):
        group = re.match(r"^(spare_\d+_\d+)_low$", name)
        for instance, pin in pins:
            if instance.startswith(SPARE_PREFIX) and pin in SPARE_OUTPUTS:
                faults.append(f"output {instance} {pin} drives {name}")
        if group:
            strangers = [f"{instance} {pin}" for instance, pin in pins if not instance.startswith(group.group(1) + "_")]
            if strangers:
                faults.append(f"{name} also holds {', '.join(strangers[:3])}")
            if (f"{group.group(1)}_tie", "L") not in pins:
                faults.append(f"{name} has no tie cell")
            continue
        for instance, pin in pins:
            if not instance.startswith(SPARE_PREFIX) or pin in SPARE_OUTPUTS:
                continue
            if not (instance.endswith("_flop") and pin == "CLK" and use == "CLOCK"):
                faults.append(f"{instance} {pin} on {name}")
    return faults


def spare_pins(nets):
    return sorted((instance, pin, name) for name, (_, pins) in nets.items() for instance, pin in pins
                  if instance.startswith(SPARE_PREFIX) and not (instance.endswith("_flop") and pin == "CLK"))


def compare_spares(placed, final):
    """Spare cells of the placement that the final layout lost, resized, moved or freed."""
    changes = []
    for name, entry in sorted(placed.items()):
        if entry[1] != "FIXED":
            changes.append(f"{name} is not fixed at placement")
        elif name not in final:
            changes.append(f"{name} removed")
        elif final[name] != entry:
            changes.append(f"{name} {' '.join(entry)} became {' '.join(final[name])}")
    for name in sorted(set(final) - set(placed)):
        changes.append(f"{name} added")
    return changes


def judge(figures, max_cells=None, max_utilization=None):
    misses = []
    if max_cells is not None and figures["flow_cells"] > max_cells:
        misses.append("flow_cells")
    if max_utilization is not None and figures["flow_utilization_pct"] > max_utilization:
        misses.append("flow_utilization_pct")
    if figures["flow_spare_cells"] == 0:
        misses.append("flow_spare_cells")
    if figures["flow_spares_changed"] != 0:
        misses.append("flow_spares_changed")
    if figures["flow_spare_ties"] != 0:
        misses.append("flow_spare_ties")
    if figures["flow_setup_slack"] < SETUP_GAP_PS:
        misses.append("flow_setup_slack")
    if figures["flow_hold_slack"] < HOLD_GAP_PS:
        misses.append("flow_hold_slack")
    for name in ("flow_unconstrained", "flow_placement", "flow_unrouted", "flow_supply", "flow_router_violations"):
        if figures[name] != 0:
            misses.append(name)
    if figures["flow_slvt_pct"] > SLVT_SHARE_PCT:
        misses.append("flow_slvt_pct")
    if figures["flow_port_skew_ps"] > PORT_SKEW_PS:
        misses.append("flow_port_skew_ps")
    if figures["flow_port_edge_skew_ps"] > PORT_SKEW_PS:
        misses.append("flow_port_edge_skew_ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--route-log", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--max-cells", type=int, help="most placed cells without taps and fill")
    parser.add_argument("--max-utilization", type=float, help="highest utilization of the final layout, in percent")
    parser.add_argument("--placed-def", type=Path, help="the place stage's DEF (default: 2_place.def beside --report)")
    parser.add_argument("--final-def", type=Path, help="the final DEF (default: 6_final.def beside --report)")
    args = parser.parse_args()
    placed_def = args.placed_def or args.report.with_name("2_place.def")
    final_def = args.final_def or args.report.with_name("6_final.def")

    try:
        figures = measure(args.report.read_text(), args.route_log.read_text())
        placed = read_spares(placed_def)
        changes = compare_spares(placed, read_spares(final_def))
        placed_nets = read_spare_nets(placed_def)
        final_nets = read_spare_nets(final_def)
    except (OSError, ValueError) as error:
        print(f"check_flow: cannot judge: {error}")
        return 2

    # spare cells keep their master, place and orientation, fixed, from placement to the end
    figures["flow_spare_cells"] = len(placed)
    figures["flow_spares_changed"] = len(changes)
    for change in changes[:10]:
        print(f"spare cell {change}")

    # their inputs stay tied low by their group's tie cell and their outputs open, with the same
    # pins on the same nets as at placement
    ties = spare_connection_faults(final_nets)
    if spare_pins(placed_nets) != spare_pins(final_nets):
        ties.append(f"the spare pins' nets differ from placement ({len(spare_pins(placed_nets))} pins at placement, "
                    f"{len(spare_pins(final_nets))} at the end)")
    if placed and not spare_pins(final_nets):
        ties.append("no spare pin on a net")
    figures["flow_spare_ties"] = len(ties)
    for fault in ties[:10]:
        print(f"spare tie {fault}")

    pending = read_pending(args.pending)
    misses = judge(figures, args.max_cells, args.max_utilization)
    failed = False
    for name, value in figures.items():
        if name in misses:
            listed = PENDING_NAMES.get(name, name) in pending
            verdict = "open (pending)" if listed else "FAIL"
            failed = failed or not listed
        else:
            verdict = "pass"
        print(f"{name} {value} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
