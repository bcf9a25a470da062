#!/usr/bin/env python3
"""Argument files for the four-state reset simulation of tma, on the RTL and on a gate netlist."""

import argparse
import os
import sys
from pathlib import Path

from scan_shift import THRESHOLD, cell_models

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = "scripts/x_check_tb.sv"
MACRO_MODELS = ["rtl/macros/fakeram_32x46.sv", "rtl/macros/fakeregfile_64x64.sv"]
CLOCK_GATE_MODEL = "rtl/macros/ICGx1_ASAP7_75t_R.sv"


def rtl_sources(file_list):
    sources = []
    for line in (ROOT / file_list).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            sources.append(str(ROOT / line))
    if not sources:
        raise ValueError(f"{file_list} names no source")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    out_dir = Path(args.out)
    try:
        out_dir.mkdir(parents=True, exist_ok=True)
        testbench = str(ROOT / TESTBENCH)
        macros = [str(ROOT / path) for path in MACRO_MODELS]

        rtl = rtl_sources(args.files) + macros + [str(ROOT / CLOCK_GATE_MODEL), testbench]
        (out_dir / "rtl.f").write_text("\n".join(rtl) + "\n")

        copy = (out_dir / "netlist.v").resolve()
        copy.write_text(THRESHOLD.sub(r"\1_R", Path(args.netlist).read_text()))
        netlist = cell_models(args.platform) + macros + [str(copy), testbench]
        (out_dir / "netlist.f").write_text("\n".join(netlist) + "\n")
    except (OSError, ValueError) as error:
        print(f"x check: {error}", file=sys.stderr)
        return 2
    print(f"x check: arguments in {out_dir}/rtl.f and {out_dir}/netlist.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
