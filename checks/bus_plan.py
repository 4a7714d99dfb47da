#!/usr/bin/env python3
# ============================================================================
# bus_plan.py : bus plan datasheet from the final layouts
# ============================================================================

import argparse
import concurrent.futures
import filecmp
import json
import os
import pathlib
import re
import shlex
import sys
import textwrap
import time

import hierarchy

PHYS = ("u_phy0", "u_phy1", "u_phy2", "u_phy3")
MAPPER = "u_map"
PARTITIONS = PHYS + (MAPPER,)
NEIGHBOUR = {"u_phy0": "u_phy1", "u_phy3": "u_phy2"}
LATENCY_LIMIT = 5
RX_WIDTH = 136
TX_WIDTH = 138
POSITIONS = 8
SELECT_WIDTH = 40
WORD_FLAGS = 5
STATUS_WIDTH = 12
REQUEST_WIDTH = 44
RESPONSE_WIDTH = 34

# The mapper takes the data and valid bits of a receive word. The multiframe
# flag and C bit end at its pins unused.
RX_MAPPED = 132 + 2

TOP_REGISTERS = r"^[^/]+$"

# Tie cells of the unused feedthrough inputs, each named for its instance
TIE_NAME = r"tie_ft_(?P<instance>u_phy\d)_(?P<index>\d+)"
FEEDTHROUGH_INPUTS = ("ft_enable", "ft_rx_in", "ft_tx_in")

# u_phy0's west pins have no rows beside them, so their tie cells stand on the
# first rows above the partition, up to about 35 um from the pins.
TIE_REACH_UM = 40.0


# ----------------------------------------------------------------------------
# Routes and segments
# ----------------------------------------------------------------------------
class Segment:
    def __init__(self, name, key, bits, launch, capture, launch_exact=True, capture_exact=True):
        self.name = name
        self.key = key
        self.bits = bits
        self.launch = launch
        self.capture = capture
        self.launch_exact = launch_exact
        self.capture_exact = capture_exact

    def spec(self):
        return "\t".join([self.name, self.key, str(int(self.launch_exact)), str(int(self.capture_exact)),
                          self.launch, self.capture])


class Route:
    def __init__(self, name, group, instance, source, target, station, hops):
        self.name = name
        self.group = group
        self.instance = instance
        self.source = source
        self.target = target
        self.station = station
        self.hops = hops


def bus_routes():
    routes = []
    mapper_rx = r"^u_map/u_rx\.port_(data|valid)\["
    for index, phy in enumerate(PHYS):
        port_rx = rf"^{phy}/u_dsk_read\.bus_rx\["
        port_tx = rf"^{phy}/u_tx_overhead\.tx_word\["
        positions = f"({index}|{index + 4})"
        mapper_tx = rf"^u_map/u_tx\.(g_position\[{positions}\]\.g_group\[\d+\]\.data_q\[|out_(valid|hole|mfs|cbit))"
        if phy in NEIGHBOUR:
            neighbour = NEIGHBOUR[phy]
            rx_station = rf"^{neighbour}/u_feedthrough\.ft_rx_out\["
            tx_station = rf"^{neighbour}/u_feedthrough\.ft_tx_out\["
            rx_label = tx_label = f"{neighbour} feedthrough"
        else:
            rx_station = rf"^u_rx_station{index}\.q\["
            tx_station = rf"^u_tx_station{index}\.q\["
            rx_label = f"top u_rx_station{index}"
            tx_label = f"top u_tx_station{index}"
        routes.append(Route(f"RX{index}", "Receive bus", phy, phy, MAPPER, rx_label, [
            Segment(f"RX{index}.1", "capture", RX_WIDTH, port_rx, rx_station),
            Segment(f"RX{index}.2", "capture", RX_MAPPED, rx_station, mapper_rx, capture_exact=False),
        ]))
        routes.append(Route(f"TX{index}", "Transmit bus", phy, MAPPER, phy, tx_label, [
            Segment(f"TX{index}.1", "capture", TX_WIDTH, mapper_tx, tx_station),
            Segment(f"TX{index}.2", "capture", TX_WIDTH, tx_station, port_tx),
        ]))
    return routes


def select_routes():
    return [
        Route("SELR", "Calendar select", MAPPER, "top", MAPPER, "none", [
            Segment("SELR.1", "capture", SELECT_WIDTH, r"^u_rx_lookup\.select_(used|client)\[",
                    r"^u_map/u_rx\.port_(used|client)\[")]),
        Route("SELT", "Calendar select", MAPPER, "top", MAPPER, "none", [
            Segment("SELT.1", "capture", SELECT_WIDTH, r"^u_tx_lookup\.select_(used|client)\[",
                    r"^u_map/u_tx\.word_(used|client)\[")]),
        Route("WORD", "Transmit word flags", MAPPER, "top", MAPPER, "none", [
            Segment("WORD.1", "capture", WORD_FLAGS, r"^u_tx_word_out\.q\[",
                    r"^u_map/u_tx\.word_(valid|hole|mfs|cbit)")]),
    ]


def control_routes():
    routes = []
    control = (("STB", "Deskew strobe", r"1", 1), ("ARM", "Deskew arm", r"0", 1),
               ("OH", "Overhead CR and CA", r"(2|3)", 2))
    for name, group, bits, width in control:
        for index, phy in enumerate(PHYS):
            station = rf"^g_instance_station\[{index}\]\.u_control\.q\[{bits}\]"
            routes.append(Route(f"{name}{index}", group, phy, "top", phy,
                                f"top g_instance_station[{index}].u_control", [
                Segment(f"{name}{index}.1", "capture", width, TOP_REGISTERS, station, launch_exact=False),
                Segment(f"{name}{index}.2", "launch", width, station, rf"^{phy}/", capture_exact=False),
            ]))
    for index, phy in enumerate(PHYS):
        station = rf"^g_instance_station\[{index}\]\.u_status\.q\["
        routes.append(Route(f"STS{index}", "Deskew status", phy, phy, "top",
                            f"top g_instance_station[{index}].u_status", [
            Segment(f"STS{index}.1", "capture", STATUS_WIDTH, rf"^{phy}/", station, launch_exact=False),
            Segment(f"STS{index}.2", "launch", STATUS_WIDTH, station, TOP_REGISTERS, capture_exact=False),
        ]))
    return routes


def register_routes():
    routes = []
    for index, partition in enumerate(PARTITIONS):
        request = rf"^g_register_station\[{index}\]\.u_request\.q\["
        response = rf"^g_register_station\[{index}\]\.u_response\.q\["
        routes.append(Route(f"REQ{index}", "Register request", partition, "top", partition,
                            f"top g_register_station[{index}].u_request", [
            Segment(f"REQ{index}.1", "capture", REQUEST_WIDTH, TOP_REGISTERS, request, launch_exact=False),
            Segment(f"REQ{index}.2", "launch", REQUEST_WIDTH, request, rf"^{partition}/", capture_exact=False),
        ]))
        routes.append(Route(f"RSP{index}", "Register response", partition, partition, "top",
                            f"top g_register_station[{index}].u_response", [
            Segment(f"RSP{index}.1", "capture", RESPONSE_WIDTH, rf"^{partition}/", response, launch_exact=False),
            Segment(f"RSP{index}.2", "launch", RESPONSE_WIDTH, response, TOP_REGISTERS, capture_exact=False),
        ]))
    return routes


def all_routes():
    return bus_routes() + select_routes() + control_routes() + register_routes()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def bench_figures(readme):
    hierarchy.require_file(readme, "README with the target table")
    pattern = re.compile(r"^\|\s*Bus latency[^|]*\|[^|]*\|\s*(\d+)\s*/\s*(\d+),\s*spread\s*(\d+)\s*\|\s*`?([^|`]+?)`?\s*\|")
    for line in readme.read_text().splitlines():
        match = pattern.match(line)
        if match:
            return {"rx": int(match.group(1)), "tx": int(match.group(2)), "spread": int(match.group(3)),
                    "source": match.group(4).strip()}
    raise hierarchy.CheckFailed(f"the target table of {readme} gives no bus latency row that can be read")


def corner_views(args, corner):
    return argparse.Namespace(top=args.top, corner=corner, mode="func", sdc=args.sdc, estimate=False,
                              netlist=args.netlist, spef=getattr(args, f"spef_{corner.lower()}"), odb=[],
                              threads=max(1, args.threads // 2), timeout=args.timeout)


def run_corner(args, corner, delay, folder, segments_file):
    views = corner_views(args, corner)
    folder.mkdir(parents=True, exist_ok=True)
    extra = {"delay": delay, "points": 1 if delay == "max" else 0, "segments": segments_file}
    lines, seconds = hierarchy.run_flat_session(views, folder, "bus_plan.tcl", "propagated", extra)
    return lines, seconds


# ----------------------------------------------------------------------------
# Session records
# ----------------------------------------------------------------------------
def records(lines, tag):
    return [line.split("\t")[1:] for line in lines if line.startswith(tag + "\t")]


def read_paths(lines, with_points):
    paths = {}
    current = None
    for line in lines:
        if line.startswith("PATH\t"):
            fields = line.split("\t")[1:]
            if len(fields) != 6:
                raise hierarchy.CheckFailed(f"unreadable line: {line}")
            segment, slack, start, start_cell, end, end_cell = fields
            current = {"slack": slack, "start": start, "start_cell": start_cell, "end": end,
                       "end_cell": end_cell, "points": []}
            paths.setdefault(segment, []).append(current)
        elif line.startswith("POINT\t"):
            fields = line.split("\t")[1:]
            if current is None or len(fields) != 5:
                raise hierarchy.CheckFailed(f"unreadable line: {line}")
            pin, direction, cell, kind, net = fields
            current["points"].append({"pin": pin, "direction": direction, "cell": cell, "kind": kind, "net": net})
    for segment, found in paths.items():
        for path in found:
            try:
                slack = float(path["slack"])
            except ValueError:
                raise hierarchy.CheckFailed(f"segment {segment} has no finite slack to {path['end']}"
                                            f" ({path['slack']})")
            if abs(slack) > 1e5:
                raise hierarchy.CheckFailed(f"segment {segment} is unconstrained to {path['end']}")
            path["slack"] = slack
            if with_points and len(path["points"]) < 2:
                raise hierarchy.CheckFailed(f"segment {segment} has a path without points to {path['end']}")
    return paths


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in PARTITIONS and "/" in name else "top"


def local_name(name):
    level = level_of(name)
    return name if level == "top" else name[len(level) + 1:]


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def trace_segment(segment, counts, paths, faults, unused):
    """Bits of one segment with their paths at both corners, keyed by register."""
    launch_count, capture_count = counts
    if launch_count == 0:
        raise hierarchy.CheckFailed(f"segment {segment.name}: no launch register matches {segment.launch}")
    if capture_count == 0:
        raise hierarchy.CheckFailed(f"segment {segment.name}: no capture register matches {segment.capture}")
    if faults:
        first = faults[0]
        raise hierarchy.CheckFailed(f"segment {segment.name}: {len(faults)} registers without a timed path"
                                    f" (first {first[1]} {first[2]})")

    bits = {}
    for corner, found in paths.items():
        for path in found:
            key = path["end"] if segment.key == "capture" else path["start"]
            bits.setdefault(key, {})[corner] = path
    if segment.key == "capture" and segment.capture_exact and capture_count != segment.bits:
        raise hierarchy.CheckFailed(f"segment {segment.name}: {capture_count} capture registers match"
                                    f" {segment.capture}, expected {segment.bits}")
    if segment.key == "launch" and launch_count != segment.bits:
        raise hierarchy.CheckFailed(f"segment {segment.name}: {launch_count} launch registers match"
                                    f" {segment.launch}, expected {segment.bits}")
    traced = [key for key, corners in bits.items() if len(corners) == 2]
    if segment.key == "capture" and len(traced) != segment.bits:
        raise hierarchy.CheckFailed(f"segment {segment.name}: {len(traced)} of {segment.bits} bits traced"
                                    f" and timed at both corners")
    if segment.key == "launch" and len(traced) + len(unused) != segment.bits:
        raise hierarchy.CheckFailed(f"segment {segment.name}: {len(traced)} of {segment.bits} bits traced"
                                    f" and timed at both corners, {len(unused)} unused")
    if not traced:
        raise hierarchy.CheckFailed(f"segment {segment.name}: no bit reaches {segment.capture}")
    return {key: bits[key] for key in sorted(traced)}


def stage_nets(segment, driver, load, ports):
    """Nets from one cell output to the next cell input, across the partition pins."""
    driver_level, load_level = level_of(driver["pin"]), level_of(load["pin"])
    if driver["net"] == load["net"]:
        return [(driver_level, local_name(driver["net"]))], []
    where = f"segment {segment}: {driver['pin']} to {load['pin']}"
    outside = None
    pins = []
    nets = []
    if driver_level != "top":
        port = ports.get((driver_level, local_name(driver["net"])))
        if port is None or port["direction"] != "output":
            raise hierarchy.CheckFailed(f"{where} leaves {driver_level} through no output pin")
        outside = port["net"]
        pins.append(f"{driver_level}/{port['port']}")
        nets.append((driver_level, local_name(driver["net"])))
    else:
        outside = driver["net"]
    if load_level != "top":
        port = ports.get((load_level, local_name(load["net"])))
        if port is None or port["direction"] != "input" or port["net"] != outside:
            raise hierarchy.CheckFailed(f"{where} enters {load_level} through no matching input pin")
        pins.append(f"{load_level}/{port['port']}")
    elif load["net"] != outside:
        raise hierarchy.CheckFailed(f"{where} is not one net in the top")
    nets.append(("top", outside))
    if load_level != "top":
        nets.append((load_level, local_name(load["net"])))
    return nets, pins


def path_structure(segment, path, ports):
    points = path["points"]
    cells = []
    for point in points:
        name = cell_of(point["pin"])
        if not cells or cells[-1][0] != name:
            cells.append((name, point["cell"], point["kind"]))
    middle = cells[1:-1]
    stages = []
    pins = []
    for driver, load in zip(points, points[1:]):
        if driver["direction"] != "output" or load["direction"] != "input":
            continue
        nets, crossed = stage_nets(segment, driver, load, ports)
        stages.append(nets)
        pins += crossed
    return {
        "repeaters": sum(1 for cell in middle if cell[2] in ("buffer", "inverter")),
        "hold": sum(1 for cell in middle if cell[2] == "buffer" and local_name(cell[0]).startswith("hold")),
        "logic": sum(1 for cell in middle if cell[2] == "logic"),
        "stages": stages,
        "pins": pins,
    }


# ----------------------------------------------------------------------------
# Routed databases
# ----------------------------------------------------------------------------
def net_wires(block):
    found = {}
    for net in block.getNets():
        found[net.getName().replace("\\", "")] = net
    return found


def wire_lengths(net):
    import odb

    wire = net.getWire()
    if wire is None:
        return None
    layers = {}
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                continue
            # The centre line of a segment is its long side less the wire width
            box = shape.shape.getBox()
            length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / net.getBlock().getDbUnitsPerMicron()
            name = shape.layer.getName()
            layers[name] = layers.get(name, 0.0) + length
    return layers


def measure_wires(request_file, result_file):
    """Inside OpenROAD: per-layer routed length of the requested nets."""
    import odb

    request = json.loads(pathlib.Path(request_file).read_text())
    result = {}
    for database, names in request.items():
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"no block in {database}")
        nets = net_wires(chip.getBlock())
        lengths = {}
        for name in names:
            net = nets.get(name.replace("\\", ""))
            lengths[name] = None if net is None else {"layers": wire_lengths(net)}
        result[database] = lengths
    pathlib.Path(result_file).write_text(json.dumps(result))


def measure_ties(request_file, result_file):
    """Inside OpenROAD: drivers, loads and places of the requested tie nets."""
    import odb

    request = json.loads(pathlib.Path(request_file).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, request["database"])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"no block in {request['database']}")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    nets = net_wires(block)

    def centre(box):
        return [(box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron]

    result = {"nets": {}, "instances": {}}
    for name in request["nets"]:
        net = nets.get(name.replace("\\", ""))
        if net is None:
            result["nets"][name] = None
            continue
        entry = {"drivers": [], "loads": [], "ports": []}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                entry["drivers"].append({"cell": inst.getName(), "master": inst.getMaster().getName(),
                                         "at": centre(inst.getBBox())})
                continue
            entry["loads"].append({"instance": inst.getName(), "pin": iterm.getMTerm().getName(),
                                   "at": centre(iterm.getBBox())})
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                result["instances"][inst.getName()] = [value / micron for value in
                                                       (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        for bterm in net.getBTerms():
            entry["ports"].append({"port": bterm.getName(), "at": centre(bterm.getBBox())})
        result["nets"][name] = entry
    pathlib.Path(result_file).write_text(json.dumps(result))


def tie_places(database, nets, folder, timeout):
    request_file = folder / "ties_request.json"
    result_file = folder / "ties.json"
    request_file.write_text(json.dumps({"database": str(database), "nets": sorted(nets)}))
    if result_file.exists():
        result_file.unlink()
    hierarchy.run_tool(["openroad", "-python", "-no_splash", "-no_init", str(pathlib.Path(__file__).resolve()),
                        "--ties", str(request_file), str(result_file)], folder / "ties.log", timeout)
    hierarchy.require_file(result_file, "tie net places")
    result = json.loads(result_file.read_text())
    for name in nets:
        if result["nets"].get(name) is None:
            raise hierarchy.CheckFailed(f"tie net {name} is not in the top database {database}")
    return result


def fanout_limit(sdc):
    hierarchy.require_file(sdc, "top SDC of mode func")
    found = re.findall(r"^\s*set_max_fanout\s+(\d+)\s", sdc.read_text(), re.MULTILINE)
    if len(found) != 1:
        raise hierarchy.CheckFailed(f"{sdc} sets set_max_fanout {len(found)} times, expected once")
    return int(found[0])


def routed_lengths(databases, wanted, folder, timeout):
    request = {str(databases[level]): sorted(names) for level, names in wanted.items()}
    request_file = folder / "wires_request.json"
    result_file = folder / "wires.json"
    request_file.write_text(json.dumps(request))
    if result_file.exists():
        result_file.unlink()
    hierarchy.run_tool(["openroad", "-python", "-no_splash", "-no_init", str(pathlib.Path(__file__).resolve()),
                        "--wires", str(request_file), str(result_file)], folder / "wires.log", timeout)
    hierarchy.require_file(result_file, "routed lengths")
    result = json.loads(result_file.read_text())
    lengths = {}
    for level, names in wanted.items():
        found = result.get(str(databases[level]), {})
        for name in names:
            entry = found.get(name)
            if entry is None:
                raise hierarchy.CheckFailed(f"net {name} is not in the database of {level} ({databases[level]})")
            if entry["layers"] is None:
                raise hierarchy.CheckFailed(f"net {name} has no routing in the database of {level}")
            lengths[(level, name)] = entry["layers"]
    return lengths


# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------
def register_pattern(name):
    return re.sub(r"\$_.*$", "", name)


def index_range(values):
    numbers = sorted(set(values))
    if len(numbers) == 1:
        return str(numbers[0]), True
    return f"{numbers[0]}:{numbers[-1]}", numbers[-1] - numbers[0] + 1 == len(numbers)


def name_summary(names, limit=3):
    """Register names folded into one pattern per bus, with index ranges."""
    groups = {}
    for name in names:
        base = register_pattern(name)
        skeleton = re.sub(r"\[\d+\]", "[]", base)
        groups.setdefault(skeleton, []).append([int(index) for index in re.findall(r"\[(\d+)\]", base)])
    patterns = []
    for skeleton, indices in groups.items():
        pattern = skeleton
        whole = True
        for column in zip(*indices):
            text, contiguous = index_range(column)
            pattern = pattern.replace("[]", f"[{text}]", 1)
            whole = whole and contiguous
        patterns.append(pattern if whole else f"{pattern} ({len(indices)})")
    shown = ", ".join(patterns[:limit])
    if len(patterns) > limit:
        shown += f" and {len(patterns) - limit} more"
    return shown


def short_cell(master):
    match = re.match(r"(.+)_ASAP7_75t_(SL|L|R)$", master)
    return f"{match.group(1)} {match.group(2)}" if match else master


def cell_summary(masters):
    counts = {}
    for master in masters:
        counts[short_cell(master)] = counts.get(short_cell(master), 0) + 1
    return ", ".join(f"{master} ({count})" for master, count in sorted(counts.items(), key=lambda item: -item[1]))


def pin_summary(pins):
    groups = {}
    for pin in pins:
        match = re.match(r"(.+?)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        groups.setdefault(base, set()).add(bit)
    parts = []
    for base in sorted(groups):
        bits = groups[base]
        if bits == {None}:
            parts.append(base)
        else:
            numbers = sorted(bit for bit in bits if bit is not None)
            parts.append(f"{base}[{numbers[0]}]" if len(numbers) == 1
                         else f"{base}[{numbers[0]}:{numbers[-1]}] ({len(numbers)})")
    return ", ".join(parts) if parts else "none"


def spread(values):
    return max(values) - min(values)


def summarize(segment, bits, ports, levels):
    setup = {key: corners["SS"]["slack"] for key, corners in bits.items()}
    hold = {key: corners["FF"]["slack"] for key, corners in bits.items()}
    structures = {key: path_structure(segment.name, corners["SS"], ports) for key, corners in bits.items()}
    worst_setup = min(setup, key=setup.get)
    worst_hold = min(hold, key=hold.get)
    pins = sorted({pin for structure in structures.values() for pin in structure["pins"]})
    return {
        "segment": segment,
        "bits": bits,
        "structures": structures,
        "setup": (setup[worst_setup], spread(list(setup.values())), worst_setup),
        "hold": (hold[worst_hold], spread(list(hold.values())), worst_hold),
        "launches": sorted({corners["SS"]["start"] for corners in bits.values()}),
        "captures": sorted({corners["SS"]["end"] for corners in bits.values()}),
        "launch_cells": [corners["SS"]["start_cell"] for corners in bits.values()],
        "capture_cells": [corners["SS"]["end_cell"] for corners in bits.values()],
        "pins": pins,
    }


def net_key(instance, name, levels, top):
    """Net as placed (instance and local name) and as stored (level database)."""
    master = top if instance == "top" else levels[instance]
    return (instance, name), (master, name)


def wire_figures(summary, lengths, levels, top):
    unique = {}
    per_bit = []
    stage_lengths = []
    for structure in summary["structures"].values():
        bit_nets = {}
        for stage in structure["stages"]:
            stage_length = 0.0
            for instance, name in stage:
                placed, stored = net_key(instance, name, levels, top)
                layers = lengths[stored]
                unique[placed] = layers
                bit_nets[placed] = layers
                stage_length += sum(layers.values())
            stage_lengths.append(stage_length)
        per_bit.append(sum(sum(layers.values()) for layers in bit_nets.values()))
    totals = {}
    for layers in unique.values():
        for layer, length in layers.items():
            totals[layer] = totals.get(layer, 0.0) + length
    summary["layers"] = totals
    summary["routed"] = (sum(per_bit) / len(per_bit), max(per_bit))
    summary["stage"] = (max(stage_lengths), sum(stage_lengths) / len(stage_lengths))


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 88, break_long_words=False, break_on_hyphens=False) + [""]


def layer_names(summaries):
    names = {layer for summary in summaries for layer in summary["layers"]}
    return sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))


def ps(value):
    return f"{value:.1f}"


def select_positions(summaries, client_width):
    rows = {}
    for summary in summaries:
        name = summary["segment"].name
        if name not in ("SELR.1", "SELT.1"):
            continue
        for key, corners in summary["bits"].items():
            launch = corners["SS"]["start"]
            match = re.search(r"select_(used|client)\[(\d+)\]", launch)
            if not match:
                raise hierarchy.CheckFailed(f"segment {name}: launch register {launch} names no position")
            position = int(match.group(2)) if match.group(1) == "used" else int(match.group(2)) // client_width
            entry = rows.setdefault(position, {}).setdefault(name, [[], []])
            entry[0].append(corners["SS"]["slack"])
            entry[1].append(corners["FF"]["slack"])
    return rows


def stage_row(label, routes, stages, columns):
    found = {route.instance: str(stages[route.name]) for route in routes}
    return [label] + [found.get(column, "none") for column in columns]


def document(plan):
    summaries = plan["summaries"]
    routes = plan["routes"]
    stages = plan["stages"]
    run = plan["run"]
    bench = plan["bench"]
    title = "Manaslu-FES Bus Plan"
    lines = [f".. Generated by checks/bus_plan.py from {run}. Do not edit by hand.", ""]
    lines += ["#" * len(title), title, "#" * len(title), ""]

    lines += heading("1. Design", "=")
    lines += paragraph(
        "The four ``fes_phy`` copies and ``fes_map`` exchange their data, deskew control and register "
        "accesses over register-to-register routes. Each route starts at a port register of one level, "
        "passes one station and ends at a port register of another level. The buses of ``u_phy1`` and "
        "``u_phy2`` have their station in the top band, and those of ``u_phy0`` and ``u_phy3`` use the "
        "feedthrough station of their inner neighbour. The calendar selects and the transmit word flags "
        "run from the top's select registers straight to the mapper's port registers.")
    lines += paragraph(
        f"Every figure in this document is from {run}. The netlists of all levels are linked flat and "
        "timed with the extracted parasitics of each level in mode ``func``, setup at SS and hold at FF, "
        "with 5% OCV on cells and nets and 10% on the SRAM. Layers and wire lengths are read from the "
        "routed databases and summed over the levels that a segment crosses.")

    lines += heading("2. Routes", "=")
    lines += paragraph(
        "The routes are listed below. A route is named by its kind and its partition (``RX0`` is the "
        "receive bus of ``u_phy0`` and ``REQ4`` the register requests to ``u_map``), and a segment by its "
        "route and hop (``RX0.1`` and ``RX0.2``).")
    rows = [[route.name, route.group, route.source, route.target, str(stages[route.name]), route.station]
            for route in routes]
    lines += table(["Route", "Kind", "From", "To", "Register stages", "Station"], rows)

    lines += heading("3. Latency", "=")
    lines += paragraph(
        "A word takes one cycle for each register stage of its route, both port registers included. The "
        "register stages of every route kind are listed below for each partition.")
    columns = list(PARTITIONS)
    rows = []
    for group in ("Receive bus", "Transmit bus", "Calendar select", "Transmit word flags", "Deskew strobe",
                  "Deskew arm", "Overhead CR and CA", "Deskew status", "Register request", "Register response"):
        chosen = [route for route in routes if route.group == group]
        if group in ("Calendar select", "Transmit word flags"):
            rows.append([group] + ["none"] * len(PHYS) + [str(stages[chosen[0].name])])
        else:
            rows.append(stage_row(group, chosen, stages, columns))
    lines += table(["Route kind"] + columns, rows)
    lines += paragraph(
        f"The Manaslu-FES Specification (section 10) limits the buses to {LATENCY_LIMIT} cycles each way, "
        f"equal on all four instances. The testbench figures below are those of ``{bench['source']}``, as the README's "
        f"target table gives them.")
    rows = [
        ["Receive bus", str(max(stages[route.name] for route in routes if route.group == "Receive bus")),
         "bus_rx_cycles", str(bench["rx"]), f"at most {LATENCY_LIMIT}"],
        ["Transmit bus", str(max(stages[route.name] for route in routes if route.group == "Transmit bus")),
         "bus_tx_cycles", str(bench["tx"]), f"at most {LATENCY_LIMIT}"],
        ["Spread", str(plan["stage_spread"]), "bus_spread_cycles", str(bench["spread"]), "0"],
    ]
    lines += table(["Bus", "Register stages", "fes_tb figure", "Measured", "Limit"], rows)

    lines += heading("4. Feedthroughs", "=")
    lines += paragraph(
        "The four PHY instances of the top netlist and the nets or drivers on their feedthrough inputs "
        "are listed below, with the number of pins in parentheses.")
    lines += table(["Instance", "Master", "ft_enable", "ft_rx_in", "ft_tx_in", "ft_rx_out, ft_tx_out"],
                   plan["feedthrough_rows"])
    lines += paragraph(plan["feedthrough_text"])
    lines += paragraph(
        "The tie cells on the feedthrough inputs and ``ft_enable`` of "
        f"{' and '.join(f'``{phy}``' for phy in NEIGHBOUR)} are listed below, one row for each partition edge "
        "that a tie net reaches. The first and last pins are those nearest the south or west end of the edge. "
        "The tie cell location is the centre of the cell in um, and the farthest pin is the Manhattan distance "
        "in um from that centre to the centre of the pin.")
    lines += table(["Tie cell", "Instance", "Edge", "First pin", "Last pin", "Pins", "Location", "Farthest"],
                   plan["tie_rows"])
    if plan["tie_text"]:
        lines += paragraph(plan["tie_text"])

    lines += heading("5. Registers", "=")
    lines += paragraph(
        "The launch and capture registers of every segment are listed below, with the bit range of each "
        "register group. A bit is one capture register, or one launch register where a station fans out "
        "to the logic of the next level.")
    rows = [[summary["segment"].name, str(len(summary["bits"])), name_summary(summary["launches"]),
             name_summary(summary["captures"])] for summary in summaries]
    lines += table(["Segment", "Bits", "Launch registers", "Capture registers"], rows)
    lines += paragraph(
        "The cells of the launch and capture registers are listed below by ASAP7 master, without the "
        "library prefix and with the threshold flavour (R, L or SL), and with the number of bits in "
        "parentheses.")
    rows = [[summary["segment"].name, cell_summary(summary["launch_cells"]),
             cell_summary(summary["capture_cells"])] for summary in summaries]
    lines += table(["Segment", "Launch cells", "Capture cells"], rows)
    unused = [(summary["segment"].name, summary["unused"]) for summary in summaries if summary["unused"]]
    if unused:
        lines += paragraph(
            "The station registers below drive partition pins that the next level leaves unused, so "
            "they reach no register there.")
        lines += table(["Segment", "Unused", "Registers"],
                       [[name, str(len(names)), name_summary(names)] for name, names in unused])

    lines += heading("6. Layers", "=")
    names = layer_names(summaries)
    lines += paragraph(
        "The routed wire of every segment is listed below by layer, in um, summed over the nets of all "
        "its bits in every level that it crosses. A net inside ``fes_phy`` counts once for each copy that "
        "the segment passes, and a net that several bits share counts once. The last two columns give "
        "the routed length of one bit, mean and worst, with every branch of its nets.")
    rows = []
    for summary in summaries:
        layers = summary["layers"]
        rows.append([summary["segment"].name] + [f"{layers.get(name, 0.0):.0f}" for name in names]
                    + [f"{summary['routed'][0]:.1f}", f"{summary['routed'][1]:.1f}"])
    lines += table(["Segment"] + names + ["Bit mean", "Bit worst"], rows)

    lines += heading("7. Repeaters", "=")
    lines += paragraph(
        "The buffers and inverters on the worst setup path of each bit are counted below, with the hold "
        "buffers among them (named ``hold`` by the flow's repair) and the other gates, which are the "
        "reset gating of the port registers and the decoding on control and status routes. A stage is "
        "the routed wire from one cell output to the next cell input, in um, so the longest stage is the "
        "widest repeater spacing.")
    rows = []
    for summary in summaries:
        structures = summary["structures"].values()
        rows.append([summary["segment"].name,
                     count_range([structure["repeaters"] for structure in structures]),
                     count_range([structure["hold"] for structure in structures]),
                     count_range([structure["logic"] for structure in structures]),
                     f"{summary['stage'][0]:.1f}", f"{summary['stage'][1]:.1f}"])
    lines += table(["Segment", "Repeaters per bit", "Hold buffers", "Other gates", "Longest stage",
                    "Mean stage"], rows)

    lines += heading("8. Partition Pins", "=")
    lines += paragraph(
        "The partition pins that each segment passes are listed below, with the feedthrough pins of the "
        "neighbour apart. The bit range and the number of pins are given for each port.")
    rows = []
    for summary in summaries:
        feedthrough = [pin for pin in summary["pins"] if pin.split("/")[1].startswith("ft_")]
        other = [pin for pin in summary["pins"] if pin not in feedthrough]
        rows.append([summary["segment"].name, pin_summary(feedthrough), pin_summary(other)])
    lines += table(["Segment", "Feedthrough pins", "Other partition pins"], rows)

    lines += heading("9. Slack", "=")
    lines += paragraph(
        "The setup slack at SS and the hold slack at FF of every segment are listed below in ps, as the "
        "worst bit, the spread from the worst to the best bit, and the capture register of the worst bit.")
    rows = []
    for summary in summaries:
        setup, hold = summary["setup"], summary["hold"]
        rows.append([summary["segment"].name, ps(setup[0]), ps(setup[1]), ps(hold[0]), ps(hold[1]),
                     register_pattern(summary["bits"][setup[2]]["SS"]["end"]),
                     register_pattern(summary["bits"][hold[2]]["FF"]["end"])])
    lines += table(["Segment", "Setup SS", "Spread", "Hold FF", "Spread", "Worst setup bit", "Worst hold bit"],
                   rows)

    lines += heading("10. Calendar Selects", "=")
    lines += paragraph(
        "The calendar selects reach the port registers of every slot position ``q = 4h + k`` of the "
        "mapper in the same cycle, without useful skew. Their worst slack in ps is listed below by "
        "position.")
    rows = []
    positions = plan["positions"]
    for position in sorted(positions):
        row = [str(position)]
        for name in ("SELR.1", "SELT.1"):
            setup, hold = positions[position].get(name, [[], []])
            if not setup:
                raise hierarchy.CheckFailed(f"segment {name} reaches no register of position {position}")
            row += [ps(min(setup)), ps(min(hold))]
        rows.append(row)
    lines += table(["Position", "Receive setup SS", "Receive hold FF", "Transmit setup SS", "Transmit hold FF"],
                   rows)

    lines += heading("11. Run", "=")
    lines += paragraph(f"This document is generated by ``checks/bus_plan.py`` from {run}, and it is not "
                       "edited by hand. The inputs are listed below.")
    lines += table(["Level", "Netlist", "Parasitics SS", "Parasitics FF", "Database"], plan["input_rows"])
    for note in plan["input_notes"]:
        lines += paragraph(note)
    threads = "one thread" if plan["session_threads"] == 1 else f"{plan['session_threads']} threads"
    lines += paragraph(
        f"The run took {plan['seconds']:.0f} s. The flat sessions of SS and FF ran side by side on "
        f"{threads} each and took {plan['sessions']['SS']:.0f} s and {plan['sessions']['FF']:.0f} s. The "
        f"flat design holds {plan['facts']['cells']:,} cells, and {plan['facts']['gates_opened']} clock gate "
        f"pins held at 1 were opened for the analysis. The command was:")
    lines += [".. code-block:: sh", ""] + ["   " + line for line in plan["command"]] + [""]
    lines += paragraph("The verdict line was:")
    lines += ["::", "", "   " + plan["verdict"], ""]
    return "\n".join(lines).rstrip() + "\n"


def count_range(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


LEVEL_PATH_OPTIONS = ("--netlist", "--spef-ss", "--spef-ff", "--odb")
PATH_OPTIONS       = ("--sdc", "--doc", "--readme", "--out")


def argument_path(option, value):
    """An option's value with its file named relative to the repository."""
    if option in LEVEL_PATH_OPTIONS:
        level, separator, path = value.partition("=")
        return f"{level}={hierarchy.repository_path(path)}" if separator and path else value
    if option in PATH_OPTIONS:
        return hierarchy.repository_path(value)
    return value


def command_lines(argv):
    lines = ["python3 checks/bus_plan.py"]
    option = None
    for word in argv:
        if word.startswith("--"):
            option, separator, value = word.partition("=")
            lines[-1] += " \\"
            lines.append("    " + (f"{option}={shlex.quote(argument_path(option, value))}" if separator else word))
        else:
            lines[-1] += " " + shlex.quote(argument_path(option, word))
    return lines


# ----------------------------------------------------------------------------
# Feedthroughs
# ----------------------------------------------------------------------------
def unused_tie_nets(ports):
    """Nets on the feedthrough inputs of the unused stations."""
    return sorted({port["net"] for (instance, _), port in ports.items()
                   if instance in NEIGHBOUR and port["net"] != "-"
                   and re.fullmatch(rf"({'|'.join(FEEDTHROUGH_INPUTS)})(\[\d+\])?", port["port"])})


def pin_edge(at, box):
    """Edge of a partition that a pin lies on, and its place along that edge."""
    x, y = at
    gaps = {"west": abs(x - box[0]), "east": abs(box[2] - x), "south": abs(y - box[1]), "north": abs(box[3] - y)}
    edge = min(gaps, key=gaps.get)
    return edge, (y if edge in ("west", "east") else x)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tie_check(nets, places, fanout, failures):
    """One row per tie cell and partition edge that it reaches, with the tie net limits judged."""
    rows = []
    reaches = []
    load_counts = []
    for net in sorted(nets, key=lambda name: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", name)]):
        entry = places["nets"][net]
        drivers = entry["drivers"]
        if len(drivers) != 1:
            failures.append(f"tie net {net} has {len(drivers)} drivers")
            continue
        tie = drivers[0]
        match = re.fullmatch(TIE_NAME, tie["cell"])
        if not match or net != f"{tie['cell']}_net" or not tie["master"].startswith("TIELO"):
            failures.append(f"tie net {net} is driven by {tie['cell']} ({tie['master']}), where a TIELO cell"
                            f" tie_ft_<instance>_<n> on its net tie_ft_<instance>_<n>_net is expected")
        loads = [(load["instance"], load["pin"], load["at"]) for load in entry["loads"]]
        loads += [("top", load["port"], load["at"]) for load in entry["ports"]]
        if not loads:
            failures.append(f"tie net {net} has no load in the top database")
            continue
        load_counts.append(len(loads))
        if len(loads) > fanout:
            failures.append(f"tie net {net} has {len(loads)} loads (set_max_fanout {fanout})")
        farthest = max(loads, key=lambda load: manhattan(load[2], tie["at"]))
        reach = manhattan(farthest[2], tie["at"])
        reaches.append(reach)
        if reach > TIE_REACH_UM:
            failures.append(f"tie net {net} reaches {farthest[0]}/{farthest[1]} {reach:.1f} um from its tie cell"
                            f" {tie['cell']} (limit {TIE_REACH_UM:.0f} um)")

        groups = {}
        for instance, pin, at in loads:
            if instance in places["instances"]:
                edge, position = pin_edge(at, places["instances"][instance])
            else:
                edge, position = "none", 0.0
            groups.setdefault((instance, edge), []).append((position, pin, at))
        for (instance, edge), pins in sorted(groups.items()):
            pins.sort()
            rows.append([tie["cell"], instance, edge, pins[0][1], pins[-1][1], str(len(pins)),
                         f"{tie['at'][0]:.2f}, {tie['at'][1]:.2f}",
                         f"{max(manhattan(at, tie['at']) for _, _, at in pins):.1f}"])
    if not rows:
        failures.append("no tie cell drives the feedthrough inputs of the unused stations")
        return rows, ""
    count = f"{len(nets)} tie nets" if len(nets) > 1 else "one tie net"
    text = (f"These pins are on {count}. The largest carries {max(load_counts)} loads, and the farthest pin lies "
            f"{max(reaches):.1f} um from its tie cell. Each tie net may carry at most {fanout} loads, the "
            f"set_max_fanout of the top's constraints, and its farthest pin must lie within "
            f"{TIE_REACH_UM:.0f} um of its tie cell.")
    return rows, text


def feedthrough_check(ports, levels, failures, places, fanout):
    """The four PHY copies, their feedthrough inputs and the tie cells of the unused pair."""
    masters = {instance: levels.get(instance) for instance in PHYS}
    if None in masters.values() or len(set(masters.values())) != 1:
        failures.append(f"the PHY instances are not of one master ({masters})")
    by_instance = {}
    for (instance, _), port in ports.items():
        by_instance.setdefault(instance, []).append(port)

    def pins_of(instance, base):
        return [port for port in by_instance.get(instance, []) if re.fullmatch(rf"{base}(\[\d+\])?", port["port"])]

    rows = []
    ties = {}
    untied = []
    for instance in PHYS:
        unused = instance in NEIGHBOUR
        cells = []
        for base in FEEDTHROUGH_INPUTS:
            found = pins_of(instance, base)
            if not found:
                failures.append(f"{instance} has no pin {base}")
                cells.append("missing")
                continue
            sources = {}
            for port in found:
                cell = port["driver_cell"]
                tied = cell.startswith("TIE")
                if unused or base == "ft_enable":
                    expected = "TIELO" if unused else "TIEHI"
                    if not cell.startswith(expected):
                        failures.append(f"{instance}/{port['port']} is driven by {port['driver']} ({cell}),"
                                        f" not by a {expected} cell")
                elif tied:
                    failures.append(f"{instance}/{port['port']} of a used station is tied by {port['driver']}")
                own_tie = re.fullmatch(TIE_NAME + "_net", port["net"])
                if unused and not (own_tie and own_tie.group("instance") == instance):
                    untied.append(f"{instance}/{port['port']} on {port['net']}")
                if tied:
                    ties.setdefault((port["net"], port["driver"].rsplit("/", 1)[0], cell), []).append(
                        f"{instance}/{port['port']}")
                if tied and own_tie:
                    source = f"``tie_ft_{instance}_<n>_net``"
                elif tied:
                    source = f"``{port['net']}``"
                else:
                    source = re.sub(r"\[\d+\]$", "", port["driver"])
                sources.setdefault(source, []).append(port["net"])
            cells.append(", ".join(f"{source} ({len(nets)})" if "<n>" not in source
                                   else f"{source}, {len(set(nets))} net{'s' * (len(set(nets)) > 1)} ({len(nets)})"
                                   for source, nets in sources.items()))
        outputs = pins_of(instance, "ft_rx_out") + pins_of(instance, "ft_tx_out")
        loaded = sum(1 for port in outputs if port["pins"] > 1)
        if unused and loaded:
            failures.append(f"{instance} drives {loaded} nets from the feedthrough outputs of an unused station")
        cells.append("open" if not loaded else f"{loaded} of {len(outputs)} connected")
        rows.append([instance, masters[instance] or "missing"] + cells)
    if untied:
        failures.append(f"{len(untied)} unused feedthrough inputs are on no tie net tie_ft_<instance>_<n>_net"
                        f" of their own instance (first {untied[0]})")

    nets = unused_tie_nets(ports)
    sentences = [f"All four instances are of the master ``{masters['u_phy0']}``, so the feedthrough "
                 f"stations are the same in every copy."]
    for (net, driver, cell), pins in sorted(ties.items()):
        if net in nets:
            continue
        users = sorted({pin.split("/")[0] for pin in pins})
        sentences.append(f"The tie net ``{net}`` is driven by ``{driver}`` ({cell}) and reaches {len(pins)} "
                         f"feedthrough pins of {' and '.join(f'``{user}``' for user in users)}.")
    sentences.append(f"With ``ft_enable`` at 0, the station clock gates of "
                     f"{' and '.join(f'``{phy}``' for phy in NEIGHBOUR)} open only while their reset is asserted.")
    tie_rows, tie_text = tie_check(nets, places, fanout, failures)
    return rows, " ".join(sentences), tie_rows, tie_text


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args, argv):
    started = time.time()
    name = "bus_plan"
    folder = pathlib.Path(args.out).resolve() if args.out else hierarchy.ROOT / "build" / "checks" / "bus_plan"
    folder.mkdir(parents=True, exist_ok=True)
    bench = bench_figures(pathlib.Path(args.readme).resolve())

    databases = hierarchy.level_paths(args.odb, "--odb")
    netlists = hierarchy.level_paths(args.netlist, "--netlist")
    if set(databases) != set(netlists):
        absent = sorted(set(databases) ^ set(netlists))
        raise hierarchy.CheckFailed(f"netlists and databases do not pair up for {', '.join(absent)}")
    for level, path in databases.items():
        hierarchy.require_file(path, f"database of {level}")

    routes = all_routes()
    segments = [segment for route in routes for segment in route.hops]
    segments_file = folder / "segments.tsv"
    segments_file.write_text("".join(segment.spec() + "\n" for segment in segments))

    # Both corners side by side, each on half the threads
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(run_corner, args, corner, delay, folder / corner, segments_file)
                for corner, delay in (("SS", "max"), ("FF", "min"))}
        results = {corner: job.result() for corner, job in jobs.items()}
    lines = {corner: result[0] for corner, result in results.items()}
    sessions = {corner: result[1] for corner, result in results.items()}

    failures = []
    facts = {}
    for corner in ("SS", "FF"):
        facts[corner] = hierarchy.session_facts(lines[corner], folder / corner)
        failures += [f"{corner}: {failure}" for failure in hierarchy.facts_failures(facts[corner])]
    levels = facts["SS"]["levels"]

    ports = {}
    for record in records(lines["SS"], "PORT"):
        if len(record) != 7:
            raise hierarchy.CheckFailed(f"unreadable line: PORT {' '.join(record)}")
        instance, port, direction, net, driver, driver_cell, pins = record
        ports[(instance, port)] = {"port": port, "direction": direction, "net": net, "driver": driver,
                                   "driver_cell": driver_cell, "pins": int(pins)}

    paths = {"SS": read_paths(lines["SS"], True), "FF": read_paths(lines["FF"], False)}
    counts = {corner: {record[0]: (int(record[1]), int(record[2])) for record in records(lines[corner], "SEGMENT")}
              for corner in paths}

    summaries = []
    wanted = {}
    for segment in segments:
        if segment.name not in counts["SS"] or counts["SS"][segment.name] != counts["FF"].get(segment.name):
            raise hierarchy.CheckFailed(f"segment {segment.name} was not searched alike at both corners")
        faults = [record for corner in paths for record in records(lines[corner], "NOPATH")
                  if record[0] == segment.name]
        unused = sorted({record[2] for record in records(lines["SS"], "UNUSED") if record[0] == segment.name})
        bits = trace_segment(segment, counts["SS"][segment.name],
                             {corner: paths[corner].get(segment.name, []) for corner in paths}, faults, unused)
        summary = summarize(segment, bits, ports, levels)
        summary["unused"] = unused
        for structure in summary["structures"].values():
            for stage in structure["stages"]:
                for instance, net in stage:
                    master = args.top if instance == "top" else levels[instance]
                    wanted.setdefault(master, set()).add(net)
        summaries.append(summary)

    # Each hop must start where the previous one ended
    stages = {}
    by_name = {summary["segment"].name: summary for summary in summaries}
    for route in routes:
        for first, second in zip(route.hops, route.hops[1:]):
            ends = set(by_name[first.name]["captures"])
            starts = set(by_name[second.name]["launches"])
            if not starts <= ends:
                raise hierarchy.CheckFailed(f"segment {second.name} starts at {sorted(starts - ends)[0]},"
                                            f" which segment {first.name} does not reach")
        stages[route.name] = len(route.hops) + 1

    missing = sorted(set(wanted) - set(databases))
    if missing:
        raise hierarchy.CheckFailed(f"no --odb for {', '.join(missing)}")
    lengths = routed_lengths(databases, wanted, folder, args.timeout)
    for summary in summaries:
        wire_figures(summary, lengths, levels, args.top)

    # Latency of the buses
    for group, measured in (("Receive bus", bench["rx"]), ("Transmit bus", bench["tx"])):
        found = {route.instance: stages[route.name] for route in routes if route.group == group}
        if max(found.values()) > LATENCY_LIMIT:
            failures.append(f"{group.lower()} takes {max(found.values())} cycles (limit {LATENCY_LIMIT})")
        if len(set(found.values())) != 1:
            failures.append(f"{group.lower()} latency differs between instances ({found})")
        if measured != max(found.values()):
            failures.append(f"{group.lower()} has {max(found.values())} register stages, and fes_tb measures"
                            f" {measured} cycles")
    for group in ("Deskew strobe", "Deskew arm", "Overhead CR and CA", "Deskew status"):
        found = {route.instance: stages[route.name] for route in routes if route.group == group}
        if len(set(found.values())) != 1:
            failures.append(f"{group.lower()} stages differ between instances ({found})")
    stage_spread = max(spread([stages[route.name] for route in routes if route.group == group])
                       for group in ("Receive bus", "Transmit bus"))
    if bench["spread"] != 0:
        failures.append(f"fes_tb measures a bus spread of {bench['spread']} cycles")

    if args.top not in databases:
        raise hierarchy.CheckFailed(f"no --odb for the top {args.top}")
    sdc = pathlib.Path(args.sdc).resolve() if args.sdc else hierarchy.ROOT / "flow" / "sdc" / f"{args.top}_func.sdc"
    places = tie_places(databases[args.top], unused_tie_nets(ports), folder, args.timeout)
    feedthrough_rows, feedthrough_text, tie_rows, tie_text = feedthrough_check(ports, levels, failures, places,
                                                                               fanout_limit(sdc))

    negative = [(summary["segment"].name, kind, summary[kind][0]) for summary in summaries
                for kind in ("setup", "hold") if summary[kind][0] < 0]
    for segment_name, kind, slack in negative:
        failures.append(f"{segment_name} {kind} {slack:.2f} ps")

    input_rows = []
    notes = []
    for level in [args.top] + [level for level in netlists if level != args.top]:
        spef_ss = hierarchy.level_paths(args.spef_ss, "--spef-ss").get(level)
        spef_ff = hierarchy.level_paths(args.spef_ff, "--spef-ff").get(level)
        input_rows.append([level, display_path(netlists[level]), display_path(spef_ss), display_path(spef_ff),
                           display_path(databases[level])])
        if spef_ss == spef_ff:
            notes.append(f"The parasitics of ``{level}`` are one file for both corners.")
        elif spef_ss and spef_ff and filecmp.cmp(spef_ss, spef_ff, shallow=False):
            notes.append(f"The SS and FF parasitics of ``{level}`` are identical files, so its hold figures"
                         f" at FF use the same resistance and capacitance as at SS.")

    worst_setup = min(summaries, key=lambda summary: summary["setup"][0])
    worst_hold = min(summaries, key=lambda summary: summary["hold"][0])
    summary_text = (f"{len(routes)} routes, {len(summaries)} segments traced; worst setup"
                    f" {worst_setup['setup'][0]:.2f} ps ({worst_setup['segment'].name}), worst hold"
                    f" {worst_hold['hold'][0]:.2f} ps ({worst_hold['segment'].name}); buses"
                    f" {max(stages[route.name] for route in bus_routes())} cycles each way on every instance")
    verdict = f"{name}: FAIL {'; '.join(failures)}" if failures else f"{name}: PASS {summary_text}"

    seconds = time.time() - started
    plan = {
        "run": args.run,
        "routes": routes,
        "summaries": summaries,
        "stages": stages,
        "bench": bench,
        "feedthrough_rows": feedthrough_rows,
        "feedthrough_text": feedthrough_text,
        "tie_rows": tie_rows,
        "tie_text": tie_text,
        "stage_spread": stage_spread,
        "positions": select_positions(summaries, (SELECT_WIDTH - POSITIONS) // POSITIONS),
        "input_rows": input_rows,
        "input_notes": notes,
        "seconds": seconds,
        "sessions": sessions,
        "session_threads": max(1, args.threads // 2),
        "facts": facts["SS"],
        "command": command_lines(argv),
        "verdict": verdict,
    }
    text = document(plan)
    doc = pathlib.Path(args.doc)
    doc.parent.mkdir(parents=True, exist_ok=True)
    doc.write_text(text)

    report = [
        "Bus plan, setup at SS and hold at FF, mode func",
        "",
        f"  run                 {args.run}",
        f"  routes, segments    {len(routes)}, {len(summaries)}",
        f"  bits traced         {sum(len(summary['bits']) for summary in summaries)}",
        *hierarchy.facts_lines(facts["SS"]),
        f"  sessions            SS {sessions['SS']:.0f} s, FF {sessions['FF']:.0f} s",
        f"  run time            {seconds:.0f} s",
        f"  document            {hierarchy.repository_path(doc)}",
        "",
        f"  {'segment':<8} {'bits':>5} {'setup SS':>9} {'spread':>7} {'hold FF':>8} {'spread':>7}",
    ]
    for summary in summaries:
        report.append(f"  {summary['segment'].name:<8} {len(summary['bits']):5d} {summary['setup'][0]:9.2f}"
                      f" {summary['setup'][1]:7.2f} {summary['hold'][0]:8.2f} {summary['hold'][1]:7.2f}")
    report += ["", verdict]
    text = "\n".join(report) + "\n"
    (folder / "report.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def display_path(path):
    return "none" if path is None else hierarchy.repository_path(path)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--wires":
        measure_wires(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "--ties":
        measure_ties(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="Bus plan of the final layout, written as a datasheet.")
    parser.add_argument("--top", default="fes_top", help="top module (default fes_top)")
    parser.add_argument("--sdc", help="top SDC of mode func (default flow/sdc/TOP_func.sdc)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="final netlist of a level, once for the top and once for each partition")
    parser.add_argument("--spef-ss", action="append", default=[], metavar="LEVEL=PATH",
                        help="parasitics of a level at SS")
    parser.add_argument("--spef-ff", action="append", default=[], metavar="LEVEL=PATH",
                        help="parasitics of a level at FF")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="routed database of a level")
    parser.add_argument("--run", required=True, help="the run that made the inputs, as the document names it")
    parser.add_argument("--doc", default=str(hierarchy.ROOT / "doc" / "bus_plan.rst"), help="document to write")
    parser.add_argument("--readme", default=str(hierarchy.ROOT / "README.md"),
                        help="README whose target table gives the fes_tb bus figures")
    parser.add_argument("--out", help="work folder (default build/checks/bus_plan)")
    parser.add_argument("--threads", type=int, default=2, help="threads in all, shared by the two corners")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    args = parser.parse_args()
    return hierarchy.guarded("bus_plan", lambda: check(args, sys.argv[1:]))


if __name__ == "__main__":
    # OpenROAD's Python reports SystemExit as an error, so the exit is direct
    code = main()
    sys.stdout.flush()
    os._exit(code)
