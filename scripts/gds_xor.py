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


# Height of the strips that each layer is compared in
STRIP_UM = 20.0


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_xor: FAIL {path} has {len(tops)} top cells")
    return layout


def flat_region(layout, number, datatype, box):
    """The layer's shapes under the top cell, flattened and clipped to a box"""
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box)) & db.Region(box)


def strips(first, second):
    """Horizontal strips over both top cells, STRIP_UM high, so that a
    layer's flat shapes are held one strip at a time (a top's M1 took 25 GB
    whole)"""
    whole = first.top_cell().bbox() + second.top_cell().bbox()
    height = int(STRIP_UM / first.dbu)
    bottom = whole.bottom
    while bottom < whole.top:
        yield db.Box(whole.left, bottom, whole.right, min(bottom + height, whole.top))
        bottom += height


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

    # XOR each layer over the flattened top cell, a strip at a time. The
    # shape counts are of the clipped shapes, so a shape across a strip
    # boundary counts once in each strip.
    print(f"{'layer':<12} {'gds':>7} {'shapes A':>10} {'shapes B':>10} {'xor':>8}")
    failed = []
    boxes = list(strips(first, second))
    for name, number, datatype in layers:
        count_a = count_b = count_xor = 0
        differences = db.Box()
        for box in boxes:
            shapes_a = flat_region(first, number, datatype, box)
            shapes_b = flat_region(second, number, datatype, box)
            difference = shapes_a ^ shapes_b
            count_a += shapes_a.count()
            count_b += shapes_b.count()
            count_xor += difference.count()
            if not difference.is_empty():
                differences += difference.bbox()
        print(f"{name:<12} {number:>3}/{datatype:<3} {count_a:>10} {count_b:>10} {count_xor:>8}")
        if count_xor > 0:
            box = differences.to_dtype(first.dbu)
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
