#!/usr/bin/env python3
"""Equivalence of a gate netlist of tma and its RTL in functional mode, proved by eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_OUTPUTS = "scan_out"
HELD = {"scan_en": 0}
RESET = {"rst_n": 0}
# two retiming registers, then the minimum reset length of the specification
RESET_CYCLES = 8
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} library in {folder}")
            files.append(found[0])
    files += [folder / "fakeram_32x46.lib", folder / "fakeregfile_64x64.lib"]
    for path in files:
        if not path.is_file():
            raise FileNotFoundError(path)
    return [str(path) for path in files]


def rtl_sources(file_list):
    sources = []
    for line in (ROOT / file_list).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            sources.append(str(ROOT / line))
    return sources


def without_port(text, port):
    """The netlist with one output port of the top turned into a wire."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(rf"(\(\s*{port}\s*,|,\s*{port}\b)", lambda m: "(" if m.group(0).startswith("(") else "",
                            header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body,
                             count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise ValueError(f"the netlist has no output port {port}")
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, the hints of the search")
    parser.add_argument("--files", default="rtl/files.f")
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

        # reference from the RTL, without the scan outputs
        command = ["gatesyn", "ref", "--top", "tma"]
        for lib in libs:
            command += ["--lib", lib]
        command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt"),
                    "--remove-port", SCAN_OUTPUTS] + rtl_sources(args.files)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (work / "ref.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            print("equivalence: the reference could not be written", file=sys.stderr)
            return 1
        kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}

        (inputs / "net.v").write_text(without_port(Path(args.netlist).read_text(), SCAN_OUTPUTS))

        hints = []
        if args.stages:
            stages = Path(args.stages).resolve()
            if not stages.is_relative_to(work):
                target = inputs / "stages"
                if target.exists():
                    shutil.rmtree(target)
                shutil.copytree(stages, target)
                stages = target
            hints = [str(stages.relative_to(work))]
    except (OSError, ValueError) as error:
        print(f"equivalence: {error}", file=sys.stderr)
        return 1

    # an x of the reference (reads past the end of the slot arrays) may take any value in the
    # netlist, as synthesis is free to choose it
    golden_x = "dont_care" if kinds & set(X_FINDINGS) else "free"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'tma'",
        "verilog_design2_top: 'tma'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in RESET.items()) + "}",
        f"reset_cycles: {RESET_CYCLES}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in HELD.items()) + "}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append(f"hints: {quoted(hints)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    elapsed = time.time() - start
    (work / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdict = "unknown"
    try:
        report = json.loads((work / "report.json").read_text())
        verdict = report.get("verdict", verdict)
    except (OSError, ValueError):
        pass
    tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
    for line in tail:
        print(line)
    print(f"equivalence: {args.netlist} against the RTL: {verdict}, exit {result.returncode}, "
          f"{elapsed:.0f} s, golden_x {golden_x}, work folder {work}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
