#!/usr/bin/env python3
# Metal-only ECO: bench case on the release and trial RTL

import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from cell_models import build_cell_library, fail, log  # noqa: E402

TOOL = "metal_eco_bench"
CASES = ROOT / "tests" / "cases"

# Verilator as the review cases build their benches, so that unknown state
# starts at the same random values
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
             "--x-assign", "unique"]
SEED = "+verilator+seed+1"


def arguments():
    parser = argparse.ArgumentParser(description="Run a bench case on the release RTL, where it must fail, and on "
                                                 "the trial's patched copy, where it must pass.")
    parser.add_argument("--bench", required=True, help="bench module in tests/cases")
    parser.add_argument("--release", type=Path, default=ROOT / "rtl", help="release RTL folder")
    parser.add_argument("--trial", type=Path, required=True, help="patched RTL folder, or the ECO's netlist")
    parser.add_argument("--trial-only", action="store_true", help="run on the trial alone")
    parser.add_argument("--work", type=Path, required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=600, help="time limit of each build and run in seconds")
    return parser.parse_args()


def run_case(label, rtl, options, cell_library):
    """Build the bench on one RTL folder and return its verdict line."""
    folder = options.work / label
    folder.mkdir(parents=True, exist_ok=True)
    sources = [rtl] if rtl.is_file() else sorted(rtl.glob("*.sv"))
    if not sources:
        fail(TOOL, f"no RTL in {rtl}")
    models = sorted((ROOT / "models").glob("*.v"))

    # Build
    log(TOOL, f"{label}: building {options.bench} on {rtl}")
    command = VERILATOR + ["-j", "2", "--top-module", options.bench, f"-I{CASES}", "--Mdir", str(folder / "obj"),
                           "-o", "bench", str(CASES / f"{options.bench}.sv")] + [str(path) for path in sources + models] \
        + [str(cell_library)]
    started = time.time()
    with open(folder / "build.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    if status != 0:
        fail(TOOL, f"{label}: build failed, see {folder / 'build.log'}")
    log(TOOL, f"{label}: built in {time.time() - started:.0f} s")

    # Run
    with open(folder / "run.log", "w") as output:
        subprocess.run([str(folder / "obj" / "bench"), SEED], stdout=output, stderr=subprocess.STDOUT,
                       timeout=options.timeout)
    lines = (folder / "run.log").read_text().splitlines()
    for line in lines:
        if line.startswith(f"{options.bench}:"):
            log(TOOL, f"{label}: {line}")
    verdicts = [line for line in lines if line.startswith(f"{options.bench}: PASS") or
                line.startswith(f"{options.bench}: FAIL")]
    return verdicts[-1] if verdicts else f"{options.bench}: FAIL: no verdict"


def main():
    options = arguments()
    options.work = options.work.resolve()
    options.work.mkdir(parents=True, exist_ok=True)
    try:
        cell_library = build_cell_library(options.work / "asap7_cells.v")
    except FileNotFoundError as error:
        fail(TOOL, str(error))

    release = "" if options.trial_only else run_case("release", options.release.resolve(), options, cell_library)
    trial = run_case("trial", options.trial.resolve(), options, cell_library)
    if options.trial_only:
        if ": PASS" not in trial:
            fail(TOOL, f"{options.bench} fails on {options.trial}")
        log(TOOL, f"PASS: {options.bench} passes on {options.trial}")
        return
    if ": FAIL" not in release:
        fail(TOOL, f"{options.bench} passes on the release RTL, so it does not show the change")
    if ": PASS" not in trial:
        fail(TOOL, f"{options.bench} fails on the trial RTL")
    log(TOOL, f"PASS: {options.bench} fails on the release RTL and passes on the trial RTL")


if __name__ == "__main__":
    main()
