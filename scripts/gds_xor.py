#!/usr/bin/env python3
# Base-layer XOR of two GDS files
#
# Run with the Python that has KLayout's module: $PYTHON_EXE scripts/gds_xor.py A.gds B.gds

import sys
import time

import klayout.db as db

# Layers at M1 and below, with the names of the ASAP7 KLayout layer properties
BASE_LAYERS = [
    ("well", 1, 0),
    ("well pin", 1, 251),
    ("fin", 2, 0),
    ("P_SUB pin", 3, 251),
    ("Gate", 7, 0),
    ("Gate pin", 7, 251),
    ("Dummy", 8, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0),
    ("LIG pin", 16, 251),
    ("LISD", 17, 0),
    ("LISD pin", 17, 251),
    ("V0", 18, 0),
    ("V0 pin", 18, 251),
    ("M1", 19, 0),
    ("M1 pin", 19, 251),
    ("SDT", 88, 0),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMVT", 110, 0),
]


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_xor: FAIL {path} has {len(tops)} top cells")
    return layout


def flat_region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    if len(sys.argv) != 3:
        print("usage: gds_xor.py A.gds B.gds")
        return 2
    start = time.time()
    first = read(sys.argv[1])
    second = read(sys.argv[2])
    print(f"gds_xor: A {sys.argv[1]} ({first.top_cell().name})")
    print(f"gds_xor: B {sys.argv[2]} ({second.top_cell().name})")
    if first.top_cell().name != second.top_cell().name or abs(first.dbu - second.dbu) > 1e-12:
        print("gds_xor: FAIL the top cells or database units differ")
        return 1

    # Add any other datatype that either file has on a base layer number
    layers = list(BASE_LAYERS)
    numbers = {number for _, number, _ in BASE_LAYERS}
    known = {(number, datatype) for _, number, datatype in BASE_LAYERS}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers and (info.layer, info.datatype) not in known:
                known.add((info.layer, info.datatype))
                layers.append((f"{info.layer}/{info.datatype}", info.layer, info.datatype))

    # XOR each layer over the flattened top cell
    print(f"{'layer':<12} {'gds':>7} {'shapes A':>10} {'shapes B':>10} {'xor':>8}")
    failed = []
    for name, number, datatype in layers:
        shapes_a = flat_region(first, number, datatype)
        shapes_b = flat_region(second, number, datatype)
        difference = shapes_a ^ shapes_b
        print(f"{name:<12} {number:>3}/{datatype:<3} {shapes_a.count():>10} {shapes_b.count():>10} "
              f"{difference.count():>8}")
        if not difference.is_empty():
            box = difference.bbox().to_dtype(first.dbu)
            print(f"  differences within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
            failed.append(name)

    print(f"gds_xor: {len(layers)} layers in {time.time() - start:.0f} s")
    if failed:
        print(f"gds_xor: FAIL differences on {', '.join(failed)}")
        return 1
    print("gds_xor: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
