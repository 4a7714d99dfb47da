#!/usr/bin/env python3
# ============================================================================
# damage_revision.py : damaged revision cells against checks/spares.py
# ============================================================================
# python3 tests/spares/damage_revision.py --base build/fes_phy --out build/spares_damage

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MICRON_SHIFT = 20.0

# case: (what is damaged, pattern of the FAIL line that the report must give)
CASES = {
    "intact":        ("nothing", None),
    "tie_placed":    ("bit 0 tie PLACED", r"revision bit 0: u_tie is PLACED, not FIRM or LOCKED$"),
    "tie_free":      ("bit 1 tie not dont_touch", r"revision bit 1: u_tie is not dont_touch$"),
    "net_free":      ("bit 2 net not dont_touch", r"revision bit 2: net \S+\[2\] is not dont_touch$"),
    "opposite_far":  ("bit 3 opposite 20 um away", r"revision bit 3: opposite u_opposite is 20\.\d\d um from u_tie"),
    "folded":        ("bit 0 net on a new TIELO", r"revision bit 0: no tie of the pair drives a load"),
    "input_moved":   ("bit 1 read input on another net", r"revision bit 1: no tie of the pair drives a load"),
    "tie_removed":   ("bit 2 tie removed", r"revision bit 2: no tie of the pair drives a load, .*\.u_tie missing"),
    "opposite_same": ("bit 3 opposite made TIELO", r"revision bit 3: opposite u_opposite is TIELOx1_"),
    "opposite_gone": ("bit 0 opposite removed", r"revision bit 0: \S+\.u_opposite is missing"),
}


# ----------------------------------------------------------------------------
# Damage, inside OpenROAD's Python
# ----------------------------------------------------------------------------
def write_case(case, base, out):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(base / "6_final.odb"))
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def cell(bit, role):
        for inst in block.getInsts():
            if re.search(rf"u_revision\.g_bit\[{bit}\]\.u_{role}$", inst.getName().replace("\\", "")):
                return inst
        raise SystemExit(f"damage_revision: no u_{role} of bit {bit} in {base}")

    def output(inst):
        return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())

    # A damaged tool released the holds; the wire of a net goes before its pins change
    def release(net):
        net.setDoNotTouch(False)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    if case == "tie_placed":
        cell(0, "tie").setPlacementStatus("PLACED")
    elif case == "tie_free":
        cell(1, "tie").setDoNotTouch(False)
    elif case == "net_free":
        output(cell(2, "tie")).getNet().setDoNotTouch(False)
    elif case == "opposite_far":
        opposite = cell(3, "opposite")
        x, y = opposite.getLocation()
        opposite.setDoNotTouch(False)
        opposite.setPlacementStatus("PLACED")
        opposite.setLocation(x + round(MICRON_SHIFT * micron), y)
        opposite.setPlacementStatus("FIRM")
        opposite.setDoNotTouch(True)
    elif case == "folded":
        tie = cell(0, "tie")
        pin = output(tie)
        net = pin.getNet()
        release(net)
        tie.setDoNotTouch(False)
        pin.disconnect()
        master = database.findMaster(tie.getMaster().getName())
        other = odb.dbInst_create(block, master, "damage_folded_tie")
        other.setLocation(*tie.getLocation())
        other.setPlacementStatus("FIRM")
        for supply in ("VDD", "VSS"):
            other.findITerm(supply).connect(tie.findITerm(supply).getNet())
        output(other).connect(net)
        net.setDoNotTouch(True)
        tie.setDoNotTouch(True)
    elif case == "input_moved":
        net = output(cell(1, "tie")).getNet()
        load = next(iterm for iterm in net.getITerms() if iterm.isInputSignal())
        neighbour = next(iterm.getNet() for iterm in load.getInst().getITerms()
                         if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet() != net)
        release(net)
        release(neighbour)
        load.disconnect()
        load.connect(neighbour)
        net.setDoNotTouch(True)
    elif case == "tie_removed":
        tie = cell(2, "tie")
        net = output(tie).getNet()
        release(net)
        tie.setDoNotTouch(False)
        odb.dbInst_destroy(tie)
        net.setDoNotTouch(True)
    elif case == "opposite_gone":
        opposite = cell(0, "opposite")
        opposite.setDoNotTouch(False)
        odb.dbInst_destroy(opposite)
    elif case == "opposite_same":
        # swapMaster refuses a master with other pin names, so the cell is made again under its name
        opposite = cell(3, "opposite")
        name, location, orient = opposite.getName(), opposite.getLocation(), opposite.getOrient()
        supplies = {supply: opposite.findITerm(supply).getNet() for supply in ("VDD", "VSS")}
        flavour = opposite.getMaster().getName().rsplit("_", 1)[1]
        opposite.setDoNotTouch(False)
        odb.dbInst_destroy(opposite)
        opposite = odb.dbInst_create(block, database.findMaster(f"TIELOx1_ASAP7_75t_{flavour}"), name)
        opposite.setOrient(orient)
        opposite.setLocation(*location)
        opposite.setPlacementStatus("FIRM")
        for supply, net in supplies.items():
            opposite.findITerm(supply).connect(net)
        opposite.setDoNotTouch(True)

    out.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, str(out / "6_final.odb"))
    shutil.copy(base / "spares.tsv", out / "spares.tsv")
    return 0


# ----------------------------------------------------------------------------
# Cases against the report
# ----------------------------------------------------------------------------
def run_case(case, args):
    folder = args.out / case
    shutil.rmtree(folder, ignore_errors=True)
    command = ["openroad", "-python", "-no_splash", "-no_init", "-threads", "1", str(pathlib.Path(__file__).resolve()),
               "--write", case, "--base", str(args.base), "--out", str(folder)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode != 0 or not (folder / "6_final.odb").is_file():
        lines = (result.stdout + result.stderr).strip().splitlines() or ["no message"]
        return False, f"no damaged copy written ({lines[-1]})"

    report = folder / "spare_report.txt"
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "spares.py"), "--run", f"damage {case}",
                             "--report", str(report), f"{args.level}={folder}"],
                            capture_output=True, text=True, timeout=args.timeout)
    text = report.read_text() if report.is_file() else ""
    verdict = next((line for line in text.splitlines() if line.startswith(f"{args.level}: ")), None)
    failures = [line.strip()[5:] for line in text.splitlines() if line.startswith("  FAIL ")]
    if verdict is None:
        return False, f"the report gave no verdict for {args.level} (status {result.returncode})"

    description, expected = CASES[case]
    if expected is None:
        return result.returncode == 0 and verdict.startswith(f"{args.level}: PASS"), verdict
    matched = [line for line in failures if re.match(expected, line)]
    if result.returncode != 1 or not matched:
        return False, verdict
    return True, "FAIL " + matched[0] + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of a level's revision cells, each judged by"
                                                 " checks/spares.py.")
    parser.add_argument("--base", type=pathlib.Path, required=True, help="folder with 6_final.odb and spares.tsv")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the damaged copies")
    parser.add_argument("--level", default="fes_phy", help="level of the base database")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="cases to run (default all)")
    parser.add_argument("--write", choices=sorted(CASES), help=argparse.SUPPRESS)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool session")
    args = parser.parse_args()
    args.base = args.base.resolve()
    args.out = args.out.resolve()
    if args.write:
        return write_case(args.write, args.base, args.out)

    for name in ("6_final.odb", "spares.tsv"):
        if not (args.base / name).is_file():
            print(f"damage_revision: FAIL {args.base / name} is missing")
            return 1
    missed = []
    for case in args.case or list(CASES):
        try:
            passed, line = run_case(case, args)
        except subprocess.TimeoutExpired:
            passed, line = False, f"timed out after {args.timeout} s"
        print(f"  {case:<14} {CASES[case][0]:<32} {'expected' if passed else 'UNEXPECTED':<10} {line}")
        if not passed:
            missed.append(case)
    if missed:
        print(f"damage_revision: FAIL {', '.join(missed)}")
        return 1
    print(f"damage_revision: PASS {len(args.case or CASES)} cases judged as expected")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
