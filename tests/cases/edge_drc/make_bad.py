#!/usr/bin/env python3
"""Bad GDS for the edge area check"""

import sys
from pathlib import Path

import klayout.db as db

METAL3, METAL4, VIA4, METAL5, BOUNDARY = (30, 0), (50, 0), (66, 0), (67, 0), (189, 4)


def add(layout, cell, layer, *corners):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*corners))


def main(argv):
    out = Path(argv[0]) if argv else Path(__file__).with_name("bad.gds")
    layout = db.Layout()
    layout.dbu = 0.001

    # Via4 cell as the router writes it
    via = layout.create_cell("VIA_Via4_YX")
    add(layout, via, METAL4, -0.105, -0.145, 0.105, 0.145)
    add(layout, via, VIA4, -0.095, -0.095, 0.095, 0.095)
    add(layout, via, METAL5, -0.145, -0.1, 0.145, 0.1)

    # Partition with two Metal5 pins on its east edge
    partition = layout.create_cell("smu_partition")
    add(layout, partition, BOUNDARY, 0, 0, 100, 60)
    for y in (20.58, 30.58):
        add(layout, partition, METAL5, 97.82, y - 0.1, 99.94, y + 0.1)
        partition.insert(db.DCellInstArray(via.cell_index(), db.DTrans(97.92, y)))
    add(layout, partition, METAL3, 70, 40, 100, 40.2)
    add(layout, partition, METAL4, 50, 10, 50.2, 50)

    # The pin at y = 20.58 joins a Metal4 wire, the one at y = 30.58 leaves its pad alone.
    add(layout, partition, METAL4, 97.82, 18.0, 98.02, 20.68)

    # Top with the router's wires onto both pins
    top = layout.create_cell("smu")
    add(layout, top, BOUNDARY, 0, 0, 140, 80)
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(7.68, 7.56)))
    for y in (28.14, 38.14):
        add(layout, top, METAL5, 107.48, y - 0.1, 130, y + 0.1)
    add(layout, top, METAL4, 108.705, 20, 108.905, 60)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(out), options)
    print(f"make_bad: wrote {out}")


if __name__ == "__main__":
    main(sys.argv[1:])
