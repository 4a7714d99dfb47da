#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift patterns through every scan chain of a netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_GATE = ROOT / "tests" / "fourstate" / "ICGx1_ASAP7_75t_R.v"
SRAM_MODEL = PLATFORM / "verilog" / "fakeram7_256x34.v"
THREADS = 2


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(report):
    chains = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        if len(fields) < 6 or not fields[0].isdigit() or not fields[4].isdigit():
            raise Failure(f"{report}: cannot read line '{line}'")
        chains.append({"index": int(fields[0]), "clock": fields[3],
                       "length": int(fields[4]), "invert": fields[5] == "yes"})
    if not chains:
        raise Failure(f"{report}: no chains listed")
    return chains


def read_netlist(netlist):
    text = netlist.read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not module or not width:
        raise Failure(f"{netlist}: no module header or scan_in port found")
    return {
        "module": module.group(1),
        "ports": int(width.group(1)) + 1,
        "scan_flops": len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", text, re.M)),
        "apb_clock": re.search(r"^\s*input\s+apb_clk\s*;", text, re.M) is not None,
        "partitions": sorted(set(re.findall(r"^\s*(fes_phy|fes_map)\s+\S+\s*\(", text, re.M))),
        "physical": sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M))),
    }


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# Each chain gets alternating bits, a walking one, a walking zero and a
# pseudo-random tail seeded by the chain number, so a chain that is too long,
# too short or shorted to another one cannot match by chance.
def pattern(chain):
    generator = random.Random(chain)
    bits = [t % 2 for t in range(32)]
    bits += [0] * 16 + [1] + [0] * 16
    bits += [1] * 16 + [0] + [1] * 16
    bits += [generator.randint(0, 1) for _ in range(64)]
    return bits


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


def cell_models(build):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} Liberty file in {PLATFORM}")
            libraries.append(found[0])
    models = build / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], build / "cells.log", build)
    return models


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("netlist", type=Path, help="netlist written after scan stitching")
    parser.add_argument("report", type=Path, help="scan_chains.rpt of the same database")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_shift")
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    for path in (args.netlist, args.report, BENCH, CLOCK_GATE, SRAM_MODEL):
        if not path.is_file():
            raise Failure(f"{path} is missing")

    chains = read_chains(args.report)
    design = read_netlist(args.netlist)
    listed = sum(chain["length"] for chain in chains)
    if listed != design["scan_flops"]:
        raise Failure(f"the report lists {listed} flops in chains, the netlist has {design['scan_flops']} SDFH")
    for chain in chains:
        if chain["index"] >= design["ports"]:
            raise Failure(f"chain {chain['index']} has no scan port in a {design['ports']}-bit scan_in")
        if chain["invert"] != bool(chain["length"] % 2):
            raise Failure(f"chain {chain['index']}: inversion column disagrees with its length")

    build = args.build.resolve() / design["module"]
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Stimulus, one line a cycle, scan_in[ports-1] first
    cycles = max(chain["length"] for chain in chains) + len(pattern(0))
    stimulus = [[0] * design["ports"] for _ in range(cycles)]
    for chain in chains:
        for t, bit in enumerate(pattern(chain["index"])):
            stimulus[t][chain["index"]] = bit
    stimulus_file = build / "stimulus.mem"
    stimulus_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))

    # The top's partitions are simulated from their RTL, where scan_out is tied
    # low, because their chains are checked on their own netlists.
    # Taps, fillers and other cells without pins get empty modules
    models = cell_models(build)
    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    physical = build / "physical.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in design["physical"] if name not in known))
    sources = [models, physical, CLOCK_GATE, SRAM_MODEL, args.netlist.resolve()]
    if design["partitions"]:
        sources[4:4] = [ROOT / "rtl" / "common" / "fes_pkg.sv"] + sorted(
            path for folder in ("common", "phy", "map")
            for path in (ROOT / "rtl" / folder).glob("*.sv") if path.name != "fes_pkg.sv")
    defines = [f"+define+DUT={design['module']}", f"+define+SCAN_CHAINS={design['ports']}",
               f"+define+SHIFT_CYCLES={cycles}", f'+define+STIMULUS="{stimulus_file}"']
    if design["apb_clock"]:
        defines.append("+define+APB_CLOCK")
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-CFLAGS", "-O1",
         "--Mdir", str(build / "obj"), "-o", "scan_shift", *defines, *map(str, sources), str(BENCH)],
        build / "verilator.log", build)
    built = time.time()

    simulation = subprocess.run([str(build / "obj" / "scan_shift")], cwd=build, capture_output=True, text=True)
    (build / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0 or "SHIFT DONE" not in simulation.stdout:
        raise Failure(f"simulation stopped (see {build / 'simulation.log'})")

    # Observed scan_out, one entry a cycle, bit i at index i
    observed = {}
    for line in simulation.stdout.splitlines():
        match = re.fullmatch(r"SO (\d+) ([01xzXZ]+)", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if sorted(observed) != list(range(cycles)) or any(len(bits) != design["ports"] for bits in observed.values()):
        raise Failure(f"simulation output has {len(observed)} of {cycles} cycles or wrong widths")

    # A bit shifted in at cycle t leaves after exactly length edges, inverted
    # once a stage
    misses = []
    for chain in chains:
        index, length = chain["index"], chain["length"]
        wrong = [t for t in range(length, cycles)
                 if observed[t][index] != str(stimulus[t - length][index] ^ (length % 2))]
        print(f"chain {index:2d} {chain['clock']:8s} length {length:5d}: "
              f"{cycles - length - len(wrong)} of {cycles - length} bits back")
        if wrong:
            misses.append(f"chain {index} first wrong at cycle {wrong[0]}")
    finished = time.time()

    figures = (f"{design['module']}: {len(chains)} chains, {listed} flops, {cycles} cycles, "
               f"build {built - start:.0f} s, run {finished - built:.0f} s")
    if misses:
        print(f"SCAN SHIFT FAIL {figures}; " + "; ".join(misses))
        return 1
    print(f"SCAN SHIFT PASS {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"SCAN SHIFT FAIL {failure}")
        sys.exit(1)
