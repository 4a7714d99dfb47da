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


# ----------------------------------------------------------------------------
# Gate-level run
# ----------------------------------------------------------------------------
# A netlist is simulated with the cells' Liberty functions as models. Beside
# the bench's own port checks, every register that the RTL resets (Yosys names
# a synchronous reset $_SDFF*) and every register named in the watch list is
# checked known at each falling edge after the reset.
WATCH_CYCLES = 60


def cell_models(build):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted((FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} Liberty file under {FLOW_HOME}")
            libraries.append(found[0])
    models = build / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise Failure(f"yosys could not write the cell models: {(result.stdout + result.stderr)[-400:]}")
    return models


def netlist_sources(level, netlist, watch, rtl, build):
    text = netlist.read_text()
    models = cell_models(build)
    known = set(re.findall(r"^module\s+(\w+)", models.read_text() + CLOCK_GATE.read_text(), re.M))
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    physical = build / f"{level}_physical.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(used - known)))
    registers = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, re.M)
    watched = sorted(name for name in registers if "$_SDFF" in name)
    for name in watch:
        if name not in registers:
            raise Failure(f"{level}: watched register {name} is not in {netlist}")
        if name not in watched:
            watched.append(name)
    if not watched:
        raise Failure(f"{level}: no reset register found in {netlist}")
    lines = ["module reset_watch;", "  int unknown = 0;", "  initial begin",
             f"    repeat ({16 + 1}) @(posedge {level}_reset_tb.clk);",
             f"    repeat ({WATCH_CYCLES}) begin", f"      @(negedge {level}_reset_tb.clk);"]
    for name in watched:
        reference = name if not name.startswith("\\") else name + " "
        label = name.lstrip("\\")
        lines.append(f'      if ($isunknown({level}_reset_tb.dut.{reference}.QN)) begin unknown++; '
                     f'if (unknown <= 20) $display("RESET WATCH %s is unknown", "{label}"); end')
    lines += ["    end",
              f'    if (unknown == 0) $display("RESET WATCH PASS {len(watched)} registers known");',
              '    else $display("RESET WATCH FAIL %0d unknown samples", unknown);', "  end", "endmodule"]
    checker = build / f"{level}_watch.sv"
    checker.write_text("\n".join(lines) + "\n")
    package = rtl / "common" / "fes_pkg.sv"
    return [package, models, physical, netlist.resolve(), checker], ["-s", "reset_watch"], len(watched)


# The RTL instantiates kit tie cells for the metal revision fields
# (rtl/common/fes_revision.sv). The RTL run takes their models from the
# kit's Liberty, as the gate-level run takes every cell's.
TIE_CELLS = ("TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R")


def tie_models(build):
    found = sorted((FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM").glob("asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib*"))
    if not found:
        raise Failure(f"no SIMPLE RVT Liberty file under {FLOW_HOME}")
    models = build / "tie_cells.v"
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {found[0]}; "
              f"select {' '.join(TIE_CELLS)}; write_verilog -noattr -selected {models}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise Failure(f"yosys could not write the tie cell models: {(result.stdout + result.stderr)[-400:]}")
    written = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    if written != set(TIE_CELLS):
        raise Failure(f"{models} holds {sorted(written)}, expected {list(TIE_CELLS)}")
    return models


def check_level(level, rtl, build, model, netlist=None, watch=()):
    bench = HERE / f"{level}_reset_tb.sv"
    for path in (bench, CLOCK_GATE):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    image = build / f"{level}.vvp"
    tops = []
    if netlist is None:
        files = sources(rtl, LEVELS[level]) + [model, CLOCK_GATE, tie_models(build), bench]
    else:
        design, tops, count = netlist_sources(level, netlist, watch, rtl, build)
        files = design + [model, CLOCK_GATE, bench]
        print(f"  gate level: {netlist}, {count} registers watched")
    compile_log = build / f"{level}_compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", f"{level}_reset_tb", *tops,
                             *map(str, files)],
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise Failure(f"{level}: iverilog stopped: " + " | ".join(errors[:5] or ["see " + str(compile_log)]))

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300)
    (build / f"{level}_run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("RESET CHECK ", "RESET NOTE ", "RESET WATCH ")):
            print(f"  {line}")
    verdicts = [line for line in lines if re.match(r"RESET CHECK (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != 1:
        raise Failure(f"{level}: simulation gave no verdict (see {build / (level + '_run.log')})")
    if netlist is not None:
        watches = [line for line in lines if re.match(r"RESET WATCH (PASS|FAIL) ", line)]
        if len(watches) != 1:
            raise Failure(f"{level}: the register watch gave no verdict (see {build / (level + '_run.log')})")
        if not watches[0].startswith("RESET WATCH PASS"):
            return False
    return verdicts[0].startswith("RESET CHECK PASS")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation (Icarus)")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="fes_phy, fes_map or fes_top")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "fourstate")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="simulate this gate netlist of the level in place of its RTL")
    parser.add_argument("--watch", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare record (spares.tsv) whose registers must also be known")
    args = parser.parse_args()
    netlists = dict(item.split("=", 1) for item in args.netlist)
    watches = {}
    for item in args.watch:
        level, path = item.split("=", 1)
        names = []
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if not line.startswith("#") and len(fields) > 1 and fields[1].startswith("SDFH"):
                names.append(fields[0])
        if not names:
            raise Failure(f"{path} names no register")
        watches[level] = names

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
        netlist = Path(netlists[level]) if level in netlists else None
        if netlist is not None and not netlist.is_file():
            raise Failure(f"{netlist} is missing")
        if not check_level(level, args.rtl.resolve(), args.build, model, netlist, watches.get(level, ())):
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
