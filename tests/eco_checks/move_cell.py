#!/usr/bin/env python3
# Copy of a GDS file with one standard cell moved by one site (0.054 um)
#
# Run with the Python that has KLayout's module: $PYTHON_EXE move_cell.py IN.gds OUT.gds

import sys

import klayout.db as db

SITE_UM = 0.054


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Take the first placed logic cell, which has shapes at M1 and below
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAP", "FILL", "DECAP")):
            break
    else:
        raise SystemExit(f"move_cell: no logic cell in {source}")

    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE_UM, 0.0))
    print(f"move_cell: {name} moved from ({before.x:.3f}, {before.y:.3f}) um by {SITE_UM} um in x")
    layout.write(target)


if __name__ == "__main__":
    main()
