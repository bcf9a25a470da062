#!/usr/bin/env python3
"""Proof by eqcheck that a surviving mutant of the sign-off draw changes no output of tma."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parent.parent


def mutate(job, sources, folder):
    """Copies the RTL into folder with the job's one change, and returns the new file list."""
    target = ROOT / job["file"]
    text = target.read_text()
    count = text.count(job["original"])
    if count != 1:
        raise ValueError(f"{job['file']} holds the original text {count} times, not once")
    folder.mkdir(parents=True, exist_ok=True)
    listed = []
    for source in sources:
        copy = folder / Path(source).name
        if (ROOT / source).resolve() == target.resolve():
            copy.write_text(text.replace(job["original"], job["mutated"]))
        else:
            shutil.copyfile(ROOT / source, copy)
        listed.append(str(copy))
    file_list = folder / "files.f"
    file_list.write_text("\n".join(listed) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job", help="tools/mutant_NAME.yaml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of eqcheck in seconds")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    job = yaml.safe_load(Path(args.job).read_text())
    work = Path(args.work).resolve()
    sources = [line.strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()
               if line.strip() and not line.strip().startswith(("#", "//"))]
    try:
        file_list = mutate(job, sources, work / "rtl")
    except (OSError, ValueError) as error:
        print(f"mutant: {error}", file=sys.stderr)
        return 1

    # the mutated RTL is synthesized as the design is, keeping the stages that guide the search
    synthesis = work / "synth"
    stages = work / "stages"
    for folder in (synthesis, stages):
        if folder.exists():
            shutil.rmtree(folder)
    synthesis.mkdir(parents=True)
    environment = dict(os.environ, PLATFORM_DIR=args.platform, SYNTH_FILES=str(file_list),
                       SYNTH_SDC=str(ROOT / "constraints/tma_func.sdc"), SYNTH_THREADS=str(args.threads),
                       SYNTH_STAGES=str(stages))
    netlist = synthesis / "synth.v"
    with open(synthesis / "synth.log", "w") as log:
        result = subprocess.run(["gatesyn", str(ROOT / "tools/synth_stages.tcl"), str(netlist)], cwd=ROOT,
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        print(f"mutant: synthesis of the mutated RTL failed, see {synthesis / 'synth.log'}", file=sys.stderr)
        return 1

    # the reference is the RTL as it stands, so the netlist of the mutant is proved against it
    result = subprocess.run([sys.executable, str(ROOT / "tools/equivalence.py"), "--netlist", str(netlist),
                             "--stages", str(stages), "--work", str(work / "equivalence"),
                             "--threads", str(args.threads), "--budget", str(args.budget),
                             "--platform", args.platform], cwd=ROOT)
    verdict = "proved equivalent" if result.returncode == 0 else "not proved"
    print(f"mutant {job['mutant']} ({job['file']}): {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
