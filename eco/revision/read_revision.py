#!/usr/bin/env python3
# ============================================================================
# read_revision.py : gate-level PHY_REVISION reads of two fes_phy netlists
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "revision_read_tb.sv"
sys.path.insert(0, str(ROOT / "tests" / "fourstate"))

import reset_check  # noqa: E402


def compile_netlist(name, netlist, build):
    """The netlist with Liberty cell models, the SRAM and clock gate models and the bench."""
    models = reset_check.cell_models(build)
    sram = reset_check.sram_model(build)
    text = netlist.read_text()
    known = set(re.findall(r"^module\s+(\w+)", models.read_text() + reset_check.CLOCK_GATE.read_text(), re.M))
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    physical = build / f"{name}_physical.v"
    physical.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(used - known)))
    image = build / f"{name}.vvp"
    files = [ROOT / "rtl" / "common" / "fes_pkg.sv", models, physical, netlist, sram, reset_check.CLOCK_GATE, BENCH]
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "revision_read_tb", *map(str, files)],
                            capture_output=True, text=True)
    (build / f"{name}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise reset_check.Failure(f"{name}: iverilog stopped: " + " | ".join(errors[:5] or ["no message"]))
    return image


def read(name, image, expected, build):
    """Verdict line of one run: PASS or FAIL as the bench prints it."""
    log = build / f"{name}_expect{expected}.log"
    result = subprocess.run(["vvp", "-n", str(image), f"+expected={expected}"], capture_output=True, text=True,
                            timeout=600)
    log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"REVISION READ (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != 1:
        raise reset_check.Failure(f"{name}: the bench gave no verdict (see {log})")
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser(description="Reads PHY_REVISION from the released and the trial netlist.")
    parser.add_argument("--released", type=Path, required=True, help="released fes_phy netlist")
    parser.add_argument("--trial", type=Path, required=True, help="netlist of the metal revision trial")
    parser.add_argument("--released-value", type=int, default=0)
    parser.add_argument("--trial-value", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "revision_trial" / "read")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            raise reset_check.Failure(f"{tool} is not installed")
    args.build.mkdir(parents=True, exist_ok=True)

    # Each netlist must read its own value and fail on the other's
    runs = [("released", args.released, args.released_value, args.trial_value),
            ("trial", args.trial, args.trial_value, args.released_value)]
    missed = []
    for name, netlist, value, other in runs:
        if not netlist.is_file():
            raise reset_check.Failure(f"{netlist} is missing")
        image = compile_netlist(name, netlist.resolve(), args.build)
        for expected, wanted in ((value, "PASS"), (other, "FAIL")):
            verdict = read(name, image, expected, args.build)
            met = verdict.startswith(f"REVISION READ {wanted}")
            print(f"  {name:<9} expects {expected}  {'as it must' if met else 'WRONG':<10}  {verdict}")
            if not met:
                missed.append(f"{name} expecting {expected}")

    if missed:
        print(f"REVISION READ FAIL {', '.join(missed)}")
        return 1
    print(f"REVISION READ PASS released {args.released_value}, trial {args.trial_value},"
          " and each fails on the other's value")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (reset_check.Failure, subprocess.TimeoutExpired) as failure:
        print(f"REVISION READ FAIL {failure}")
        sys.exit(1)
