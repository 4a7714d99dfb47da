#!/usr/bin/env python3
# ============================================================================
# reset_check.py : four-state reset simulation of every level
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "fakeram7_256x34.v"
CLOCK_GATE = HERE / "ICGx1_ASAP7_75t_R.v"

LEVELS = {
    "fes_phy": ["phy"],
    "fes_map": ["map"],
    "fes_top": ["phy", "map", "top"],
}


class Failure(Exception):
    pass


def sources(rtl, folders):
    package = rtl / "common" / "fes_pkg.sv"
    files = [package] + sorted(path for path in (rtl / "common").glob("*.sv") if path != package)
    for folder in folders:
        files += sorted((rtl / folder).glob("*.sv"))
    return files


# Icarus cannot parse the edge-sensitive path in the platform model's specify
# block, so the model is read from the platform and its specify block dropped
# in a copy under the build folder.
def sram_model(build):
    text = SRAM_MODEL.read_text()
    stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if count != 1:
        raise Failure(f"{SRAM_MODEL}: expected one specify block, found {count}")
    model = build / "fakeram7_256x34.v"
    model.write_text(stripped)
    return model


def check_level(level, rtl, build, model):
    bench = HERE / f"{level}_reset_tb.sv"
    for path in (bench, CLOCK_GATE):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    image = build / f"{level}.vvp"
    files = sources(rtl, LEVELS[level]) + [model, CLOCK_GATE, bench]
    compile_log = build / f"{level}_compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", f"{level}_reset_tb", *map(str, files)],
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise Failure(f"{level}: iverilog stopped: " + " | ".join(errors[:5] or ["see " + str(compile_log)]))

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300)
    (build / f"{level}_run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("RESET CHECK ") or line.startswith("RESET NOTE "):
            print(f"  {line}")
    verdicts = [line for line in lines if re.match(r"RESET CHECK (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != 1:
        raise Failure(f"{level}: simulation gave no verdict (see {build / (level + '_run.log')})")
    return verdicts[0].startswith("RESET CHECK PASS")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation (Icarus)")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="fes_phy, fes_map or fes_top")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "fourstate")
    args = parser.parse_args()

    unknown = [level for level in args.levels if level not in LEVELS]
    if unknown:
        raise Failure(f"no bench for {', '.join(unknown)}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    if not SRAM_MODEL.is_file():
        raise Failure(f"{SRAM_MODEL} is missing")
    args.build.mkdir(parents=True, exist_ok=True)
    model = sram_model(args.build)

    start = time.time()
    failed = []
    for level in args.levels:
        print(f"{level}:")
        if not check_level(level, args.rtl.resolve(), args.build, model):
            failed.append(level)
    figures = f"{len(args.levels)} levels in {time.time() - start:.0f} s"
    if failed:
        print(f"FOUR-STATE RESET FAIL {', '.join(failed)} ({figures})")
        return 1
    print(f"FOUR-STATE RESET PASS {', '.join(args.levels)} ({figures})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.TimeoutExpired) as failure:
        print(f"FOUR-STATE RESET FAIL {failure}")
        sys.exit(1)
