#!/usr/bin/env python3
# ============================================================================
# find_nets.py : nets of release 1.1's fes_phy that the ECO connects to
# ============================================================================

import argparse
import glob
import gzip
import math
import random
import re
import sys

WIDTH = 4096

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def cell_functions(platform):
    functions = {}
    pattern = f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)function\s*:\s*"([^"]+)"', body):
                expression = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, pin.group(3), "eval")
    if not functions:
        raise SystemExit(f"find_nets: no Liberty functions under {pattern}")
    return functions

# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------
CELL = re.compile(r"\s*([A-Za-z0-9_]+)_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN  = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in declaration.group(1).split(","))
    cells = []
    for statement in text.split(";"):
        match = CELL.match(statement)
        if match:
            pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells, ports


def read_placement(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places

# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Every register output, port and macro output is an independent random
# source, so a net matches a target only if it computes exactly that function
# of the registers and ports. The ECO's equivalence check proves the result.
SOURCES = ("QN", "GCLK")


def simulate(cells, functions):
    generator = random.Random(12)
    mask = (1 << WIDTH) - 1
    values, drivers, gates = {}, {}, []
    for cell, name, pins in cells:
        outputs = [pin for pin in functions.get(cell, {}) if pin in pins]
        if cell.startswith("TIEHI"):
            values[pins["H"]] = mask
            drivers[pins["H"]] = name
        elif cell.startswith("TIELO"):
            values[pins["L"]] = 0
            drivers[pins["L"]] = name
        elif cell.startswith(("SDFH", "DFF", "ICG")) or not outputs:
            for pin in SOURCES:
                if pin in pins:
                    values[pins[pin]] = generator.getrandbits(WIDTH)
                    drivers[pins[pin]] = name
        else:
            gates.append((cell, name, pins, outputs))
            for pin in outputs:
                drivers[pins[pin]] = name
    waiting = gates
    while waiting:
        left = []
        for cell, name, pins, outputs in waiting:
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net in drivers and net not in values for net in inputs.values()):
                left.append((cell, name, pins, outputs))
                continue
            arguments = {}
            for pin, net in inputs.items():
                if net not in values:
                    values[net] = generator.getrandbits(WIDTH)
                arguments[pin] = values[net]
            for pin in outputs:
                values[pins[pin]] = eval(functions[cell][pin], {}, arguments) & mask
        if len(left) == len(waiting):
            raise SystemExit(f"find_nets: {len(left)} gates in a loop or on undriven nets")
        waiting = left
    return values, drivers, mask

# The database keeps a Verilog name unescaped, with its brackets escaped
def database_name(net):
    return net.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Nets of the base fes_phy that the remote PHY fault ECO reads.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare insertion record of the base")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = cell_functions(args.platform)
    cells, ports = read_netlist(args.netlist)
    places = read_placement(args.def_file)
    values, drivers, mask = simulate(cells, functions)
    by_name = {name: pins for _, name, pins in cells}

    def register(name):
        found = [pins for cell_name, pins in by_name.items() if cell_name.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"find_nets: {len(found)} registers named {name}")
        return found[0]

    def q(name):
        return mask & ~values[register(name)["QN"]]

    def equal(bits, constant):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if (constant >> index) & 1 else mask & ~bit
        return result

    clusters = {}
    for line in open(args.spares):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        clusters.setdefault(fields[5], []).append((float(fields[2]), float(fields[3])))
    centres = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for name, points in clusters.items()}

    # Transmit term
    word = lambda bit: q(f"u_tx_overhead.tx_word[{bit}]")
    hole_seen = word(134) | word(135)
    restart = hole_seen & word(136)
    next_index = [q(f"u_tx_overhead.next_index[{bit}]") for bit in range(3)]
    index_zero = restart | equal(next_index, 0)

    # Register read
    address = [q(f"u_regs.address[{bit}]") for bit in range(10)]
    request, write = q("u_regs.request"), q("u_regs.write")
    fixed = [equal(address, value) for value in (0, 1, 2, 4, 5, 6, 7)]
    entry_valid = mask & ~(address[4] & (address[3] | address[2]))
    table = [equal(address[5:], value) for value in range(1, 5)]
    table_hit = entry_valid & (table[0] | table[1] | table[2] | table[3])
    known = fixed[0] | fixed[1] | fixed[2] | fixed[3] | fixed[4] | fixed[5] | fixed[6] | table_hit
    regs_reset = q("u_reset_regs.rst_n")

    targets = [
        # name, function, cluster of its new load
        ("tx_index_zero_n",  mask & ~index_zero,                             "spare_c03"),
        ("tx_reset",         q("u_reset_tx_overhead.rst_n"),                 "spare_c03"),
        ("rx_mf_locked",     q("u_rx_overhead.mf_locked"),                   "spare_c14"),
        ("rx_reset_n",       mask & ~q("u_reset_rx_overhead.rst_n"),         "spare_c14"),
        ("rx_take_n",        mask & ~q("u_rx_overhead.take"),                "spare_c14"),
        ("rx_block0_12_n",   mask & ~q("u_rx_overhead.rx_block0[12]"),       "spare_c00"),
        ("read_strobe",      regs_reset & request & (mask & ~write) & known, "spare_c15"),
        ("address_upper",    equal(address[2:], 1),                          "spare_c15"),
        ("address_lower",    equal(address[:2], 2),                          "spare_c15"),
    ]
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)

    lines = ["# Written by eco/rpf/find_nets.py from the base's netlist and placement; do not edit.",
             "# name, net, driver, distance of the driver from the cluster of the new load (um), candidates"]
    for name, value, cluster in targets:
        candidates = [net for net in by_value.get(value, [])
                      if net not in ports and net in drivers and drivers[net] in places]
        if not candidates:
            raise SystemExit(f"find_nets: no net of the base computes {name}")
        centre = centres[cluster]
        distance = lambda net: abs(places[drivers[net]][0] - centre[0]) + abs(places[drivers[net]][1] - centre[1])
        best = min(candidates, key=lambda net: (distance(net), net))
        lines.append(f"# {name}: {best} from {drivers[best]}, {distance(best):.1f} um, {len(candidates)} candidates")
        lines.append(f"set eco_net({name}) {{{database_name(best)}}}")
    for name, pin in (("tx_next_state", "u_tx_overhead.overhead_block[12]"), ("read_next_state", "u_regs.reg_rdata[3]")):
        net = register(pin)["D"]
        lines.append(f"# {name}: D of {pin}")
        lines.append(f"set eco_net({name}) {{{database_name(net)}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("# ") and ":" in line))


if __name__ == "__main__":
    main()
