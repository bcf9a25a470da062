#!/usr/bin/env python3
"""Equivalence of two gate netlists of tma in every mode, register by register, proved by eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

from equivalence import libraries

# taps carry no logic and have no Liberty view; the place stage's netlist still holds them
PHYSICAL_CELLS = ["TAPCELL_ASAP7_75t_R"]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="the netlist that the other one must equal")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    work = Path(args.work).resolve()
    inputs = work / "in"
    try:
        inputs.mkdir(parents=True, exist_ok=True)
        libs = libraries(args.platform)
        shutil.copyfile(args.golden, inputs / "golden.v")
        shutil.copyfile(args.netlist, inputs / "net.v")
    except OSError as error:
        print(f"equivalence: {error}", file=sys.stderr)
        return 1

    # no input is held, so the scan chains and scan_en's paths are compared with the rest
    job = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        "verilog_design1_top: 'tma'",
        "verilog_design2_top: 'tma'",
        f"liberty_files: {quoted(libs)}",
        "registers: paired",
        "clock: ['clk']",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    elapsed = time.time() - start
    (work / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdict = "unknown"
    try:
        verdict = json.loads((work / "report.json").read_text()).get("verdict", verdict)
    except (OSError, ValueError):
        pass
    for line in (result.stdout + result.stderr).strip().splitlines()[-3:]:
        print(line)
    print(f"equivalence: {args.netlist} against {args.golden}: {verdict}, exit {result.returncode}, "
          f"{elapsed:.0f} s, work folder {work}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
