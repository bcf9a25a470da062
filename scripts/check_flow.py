#!/usr/bin/env python3
"""Hold the flow's final reports to the sign-off targets that CI judges on every landing."""

import argparse
import re
import sys
from pathlib import Path

PORT_SKEW_PS = 30.0
# sign-off has read up to this much less slack than the flow's own extraction
SETUP_GAP_PS = 8.0
HOLD_GAP_PS = 12.1
SLVT_SHARE_PCT = 28.0
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PORT_EDGES = ("west", "east", "north")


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


def judge(figures, max_cells=None):
    misses = []
    if max_cells is not None and figures["flow_cells"] > max_cells:
        misses.append("flow_cells")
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
    args = parser.parse_args()

    try:
        figures = measure(args.report.read_text(), args.route_log.read_text())
    except (OSError, ValueError) as error:
        print(f"check_flow: cannot judge: {error}")
        return 2

    pending = read_pending(args.pending)
    misses = judge(figures, args.max_cells)
    failed = False
    for name, value in figures.items():
        if name in misses:
            verdict = "open (pending)" if name in pending else "FAIL"
            failed = failed or name not in pending
        else:
            verdict = "pass"
        print(f"{name} {value} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
