#!/usr/bin/env python3
"""Netlist copy and argument file for the scan shift simulation of tma."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["rtl/macros/fakeram_32x46.sv", "rtl/macros/fakeregfile_64x64.sv"]
TESTBENCH = "scripts/scan_shift_tb.sv"

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
FLIP_FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")


def cell_models(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        raise FileNotFoundError(f"no cell models in {folder}")
    # dff.v redefines flip-flops of the kit files; empty.v gives taps and fill
    return [str(path) for path in models] + [str(folder / "empty.v")]


# the kit models one threshold only, so the copy names the regular-threshold cell of every
# cell; the logic is the same
def prepare(netlist, out_dir, platform):
    text = Path(netlist).read_text()
    flops = 0
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and FLIP_FLOP.match(match.group(1)):
            flops += 1
    if flops == 0:
        raise ValueError(f"{netlist}: no flip-flop found")

    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / "netlist.v"
    copy.write_text(THRESHOLD.sub(r"\1_R", text))

    words = cell_models(platform)
    words += [str(ROOT / path) for path in MACRO_MODELS]
    words += [str(copy.resolve()), str(ROOT / TESTBENCH), f"+flops={flops}"]
    arguments = out_dir / "scan_shift.f"
    arguments.write_text("\n".join(words) + "\n")
    return arguments, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist copy and argument file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    try:
        arguments, flops = prepare(args.netlist, Path(args.out), args.platform)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2
    print(f"scan shift: {flops} flip-flops in {args.netlist}, arguments in {arguments}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
