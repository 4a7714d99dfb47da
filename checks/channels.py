#!/usr/bin/env python3
# ============================================================================
# channels.py : width of the plain channels around the partitions
# ============================================================================

import argparse
import os
import pathlib
import sys

import hierarchy

LIMIT_UM = 12.0

# A gap this wide or wider is a placement region of the top's own logic (the
# band between the PHY row and the mapper, the shoulders beside the mapper),
# not a channel.
REGION_UM = 20.0

SIDES = {
    # side: (axis of the gap, sign, axis along the side)
    "west": (0, -1, 1),
    "east": (0, 1, 1),
    "south": (1, -1, 0),
    "north": (1, 1, 0),
}


def subtract(intervals, cut):
    """Parts of the intervals that lie outside cut."""
    left = []
    for low, high in intervals:
        if cut[1] <= low or cut[0] >= high:
            left.append((low, high))
            continue
        if low < cut[0]:
            left.append((low, cut[0]))
        if cut[1] < high:
            left.append((cut[1], high))
    return left


def gaps(boxes, core):
    """Every stretch of a partition side with the width of free space in front of it."""
    found = []
    for name, box in boxes.items():
        for side, (axis, sign, along) in SIDES.items():
            edge = box[axis + 2] if sign > 0 else box[axis]
            span = (box[along], box[along + 2])
            facing = []
            for other, other_box in boxes.items():
                if other == name:
                    continue
                overlap = (max(span[0], other_box[along]), min(span[1], other_box[along + 2]))
                if overlap[0] >= overlap[1]:
                    continue
                distance = other_box[axis] - edge if sign > 0 else edge - other_box[axis + 2]
                if distance >= 0:
                    facing.append((distance, other, overlap))
            open_parts = [span]
            for distance, other, overlap in sorted(facing):
                for low, high in open_parts:
                    part = (max(low, overlap[0]), min(high, overlap[1]))
                    if part[0] < part[1]:
                        found.append((distance, name, side, other, part))
                open_parts = subtract(open_parts, overlap)
            core_edge = core[axis + 2] if sign > 0 else core[axis]
            for part in open_parts:
                found.append((abs(core_edge - edge), name, side, "core edge", part))

    # A gap between two partitions is seen from both of them, so keep one
    unique = {}
    for distance, name, side, other, part in found:
        key = (tuple(sorted((name, other))), SIDES[side][0], round(part[0], 3), round(part[1], 3))
        if other == "core edge":
            key = (name, side, round(part[0], 3), round(part[1], 3))
        unique.setdefault(key, (distance, name, side, other, part))
    return sorted(unique.values(), key=lambda gap: (gap[1], gap[2], gap[4][0]))


def check(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no block in the database")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    area = block.getCoreArea()
    core = (area.xMin() / micron, area.yMin() / micron, area.xMax() / micron, area.yMax() / micron)
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                raise ValueError(f"partition {inst.getName()} is not placed")
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin() / micron, box.yMin() / micron,
                                     box.xMax() / micron, box.yMax() / micron)
    if len(boxes) < 2:
        raise ValueError(f"{len(boxes)} placed partitions, so there is no channel to measure")
    rows = block.getRows()
    if not rows:
        raise ValueError("the core has no rows")
    row_height = rows[0].getSite().getHeight() / micron
    return block.getName(), core, row_height, boxes, gaps(boxes, core)


def main():
    parser = argparse.ArgumentParser(description="Plain channel widths around the partitions of a top database.")
    parser.add_argument("database", help="placed .odb of the top")
    args = parser.parse_args()
    path = pathlib.Path(args.database)
    if not path.is_file():
        print(f"channels: FAIL missing {path}")
        return 1

    # OpenDB is only importable inside OpenROAD, so the run starts again there
    try:
        import odb  # noqa: F401
    except ImportError:
        return hierarchy.in_openroad("channels", __file__, sys.argv[1:])

    try:
        top, core, row_height, boxes, found = check(path)
    except Exception as fault:
        print(f"channels: FAIL {path} could not be measured ({fault})")
        return 1

    print(f"The gaps around the {len(boxes)} partitions of {top} are listed below (um).")
    print(f"Core area {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, rows {row_height:.3f} high.")
    print()
    print(f"  {'partition':<10} {'side':<6} {'facing':<10} {'from':>9} {'to':>9} {'width':>8}  kind")
    failures = []
    widest = None
    for distance, name, side, other, part in found:
        if distance >= REGION_UM:
            kind = "region"
        elif distance < row_height:
            kind = "closed"
        else:
            kind = "channel"
            if widest is None or distance > widest[0]:
                widest = (distance, name, side, other)
            if distance > LIMIT_UM:
                kind = "channel, over"
                failures.append(f"{name} {side} to {other} {distance:.3f} um")
        print(f"  {name:<10} {side:<6} {other:<10} {part[0]:9.3f} {part[1]:9.3f} {distance:8.3f}  {kind}")
    print()
    if failures:
        print(f"channels: FAIL over {LIMIT_UM:.0f} um: {'; '.join(failures)}")
        return 1
    if widest is None:
        print(f"channels: PASS no channel between {row_height:.3f} and {REGION_UM:.0f} um")
        return 0
    print(f"channels: PASS widest channel {widest[0]:.3f} um ({widest[1]} {widest[2]} to {widest[3]}),"
          f" limit {LIMIT_UM:.0f} um")
    return 0


if __name__ == "__main__":
    # OpenROAD's Python reports SystemExit as an error, so the exit is direct
    code = main()
    sys.stdout.flush()
    os._exit(code)
