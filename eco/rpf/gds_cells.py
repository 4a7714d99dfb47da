#!/usr/bin/env python3
# ============================================================================
# gds_cells.py : cells of two GDS files that differ in their own shapes
# ============================================================================

import argparse
import hashlib
import sys

import klayout.db as db


def cell_digests(path):
    layout = db.Layout()
    layout.read(path)
    digests = {}
    for cell in layout.each_cell():
        digest = hashlib.sha256()
        for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            info = layout.get_info(index)
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"{info.layer}/{info.datatype}\n".encode())
                digest.update("\n".join(shapes).encode())
        children = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.cplx_trans}"
                          for instance in cell.each_inst())
        digest.update("\n".join(children).encode())
        digests[cell.name] = digest.hexdigest()
    return digests


def main():
    parser = argparse.ArgumentParser(description="Cells whose own shapes or placements differ between two GDS files.")
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()
    base, other = cell_digests(args.base), cell_digests(args.other)
    changed = sorted(name for name in base.keys() & other.keys() if base[name] != other[name])
    gone = sorted(base.keys() - other.keys())
    new = sorted(other.keys() - base.keys())
    same = len(base.keys() & other.keys()) - len(changed)
    print(f"gds_cells: {same} cells the same, {len(changed)} changed, {len(gone)} only in the base, {len(new)} only in the other")
    for label, names in (("changed", changed), ("only in base", gone), ("only in other", new)):
        for name in names:
            print(f"  {label}: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
