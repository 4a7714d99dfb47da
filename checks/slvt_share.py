#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells of each level
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

import hierarchy

LIMIT_PCT = 25.0
FLAVOURS  = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE  = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def masters_of_netlist(path):
    """Cell names of every instance in a Verilog netlist."""
    masters = []
    for line in path.read_text(errors="replace").splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def masters_of_database(path):
    """Masters of the placed standard cells of an OpenDB database."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no block in the database")
    masters = []
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        masters.append(master.getName())
    return masters


def share(path):
    if path.suffix == ".odb":
        masters = masters_of_database(path)
    else:
        masters = masters_of_netlist(path)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master in masters:
        name = flavour(master)
        if name and not PHYSICAL.match(master):
            counts[name] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, from databases or netlists.")
    parser.add_argument("inputs", nargs="+", metavar="LEVEL=PATH", help="placed .odb or netlist .v of a level")
    args = parser.parse_args()

    # OpenDB is only importable inside OpenROAD, so a database run starts again there
    if any(item.endswith(".odb") for item in args.inputs):
        try:
            import odb  # noqa: F401
        except ImportError:
            return hierarchy.in_openroad("slvt_share", __file__, sys.argv[1:])

    print("The SLVT share of each level is listed below.")
    print()
    print(f"  {'level':<10} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>8}  source")
    failures = []
    for item in args.inputs:
        level, separator, path = item.rpartition("=")
        path = pathlib.Path(path)
        level = level or path.stem
        if not path.is_file():
            failures.append(f"{level}: missing {path}")
            continue
        try:
            counts = share(path)
        except Exception as fault:
            failures.append(f"{level}: {path} could not be read ({fault})")
            continue
        total = sum(counts.values())
        if total == 0:
            failures.append(f"{level}: no ASAP7 standard cell in {path}")
            continue
        percent = 100.0 * counts["SLVT"] / total
        print(f"  {level:<10} {total:8d} {counts['SLVT']:8d} {counts['LVT']:8d} {counts['RVT']:8d} "
              f"{percent:8.1f}  {hierarchy.repository_path(path)}")
        if percent > LIMIT_PCT:
            failures.append(f"{level} SLVT {percent:.1f}% (at most {LIMIT_PCT:.0f}%)")
    print()
    if failures:
        print(f"slvt_share: FAIL {'; '.join(failures)}")
        return 1
    print(f"slvt_share: PASS every level at most {LIMIT_PCT:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    # OpenROAD's Python reports SystemExit as an error, so the exit is direct
    code = main()
    sys.stdout.flush()
    os._exit(code)
