#!/usr/bin/env python3
"""Minimum area along the partition edges"""

import argparse
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

LAYERS = [("Metal1", 8, 0), ("Metal2", 10, 0), ("Metal3", 30, 0), ("Metal4", 50, 0), ("Metal5", 67, 0),
          ("TopMetal1", 126, 0)]
BOUNDARY = (189, 4)
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
AREA_RULE = re.compile(r'(\w+?)_outside_EdgeSeal\.ext_with_area\(\[\["<",\s*([0-9.]+)\.um2\]\]\)\s*'
                       r'end\.\(\)\.output\("([^"]+)"')


def say(message):
    print(f"edge-drc: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_rules(deck):
    rules = {layer: (rule, float(value)) for layer, value, rule in AREA_RULE.findall(Path(deck).read_text())}
    missing = [name for name, _, _ in LAYERS if name not in rules and name.startswith("Metal")]
    if missing:
        fail(f"no minimum-area rule for {', '.join(missing)} in {deck}")
    return rules


def placements(cell, target, holders, trans=db.ICplxTrans()):
    found = []
    for inst in cell.each_inst():
        if inst.cell_index == target:
            found += [trans * member for member in inst.cell_inst.each_cplx_trans()]
        elif inst.cell_index in holders:
            for member in inst.cell_inst.each_cplx_trans():
                found += placements(inst.cell, target, holders, trans * member)
    return found


def outlines(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return []

    # Take the placement boundary as the outline where the cell has one.
    boundary = layout.find_layer(*BOUNDARY)
    box = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if box.empty():
        box = cell.bbox()
    holders = set(cell.caller_cells())
    return [box.transformed(trans).to_dtype(layout.dbu)
            for trans in placements(layout.top_cell(), cell.cell_index(), holders)]


def read(path):
    say(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS of the top")
    parser.add_argument("--band", type=float, default=10.0,
                        help="reach of the band to each side of a partition edge, um (default 10)")
    parser.add_argument("--cell", default="smu_partition", help="partition cell (default smu_partition)")
    parser.add_argument("--outlines-from", metavar="GDS",
                        help="take the partition placements from this GDS, for a flat GDS without the cell")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK),
                        help="the kit's KLayout deck that holds the minimum-area rules")
    args = parser.parse_args(argv)

    # Read the area rules
    if not os.path.isfile(args.deck):
        fail(f"no rule deck at {args.deck}")
    rules = read_rules(args.deck)
    for name, _, _ in LAYERS:
        if name in rules:
            say(f"{name}: {rules[name][0]}, minimum area {rules[name][1]} um2")
        else:
            say(f"{name}: the kit deck has no minimum-area rule, so it is merged and counted but not judged")

    # Find the partition outlines
    start = time.time()
    layout = read(args.gds)
    source = args.outlines_from or args.gds
    boxes = outlines(read(source) if args.outlines_from else layout, args.cell)
    if not boxes:
        fail(f"no placement of {args.cell} in {source}")
    for box in boxes:
        say(f"{args.cell} at ({box.left:.3f}, {box.bottom:.3f}), {box.width():.2f} x {box.height():.2f} um")
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    dbu = layout.dbu

    # Build the band around every outline
    reach = round(args.band / dbu)
    band = db.Region()
    for dbox in boxes:
        box = dbox.to_itype(dbu)
        band += db.Region(box.enlarged(reach, reach)) - db.Region(box.enlarged(-reach, -reach))
    band.merge()
    border = band.edges()
    say(f"band {args.band} um to each side of the outlines, {band.area() * dbu * dbu:.0f} um2 under {top.name}")

    # Flatten, merge and judge each layer
    markers = []
    counts = {}
    for name, layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        flat = db.Region() if index is None else db.Region(db.RecursiveShapeIterator(layout, top, index, band, False))
        merged = (flat & band).merged()
        cut = merged.interacting(border)
        whole = merged.not_interacting(border)
        line = f"{name}: {merged.count()} polygons, {cut.count()} touch the band's boundary and are skipped"
        if name not in rules:
            say(line)
            continue
        rule, minimum = rules[name]
        small = whole.with_area(None, round(minimum / (dbu * dbu)), False)
        counts[rule] = small.count()
        say(f"{line}, {small.count()} of the rest under {minimum} um2 ({time.time() - start:.0f} s)")
        for polygon in small.each():
            box = polygon.bbox().to_dtype(dbu)
            markers.append((rule, box.bottom, box.left, f"{rule} {name} {polygon.area() * dbu * dbu:.4f} um2 at "
                            f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"))

    # Report markers and counts
    for marker in sorted(markers):
        say(marker[-1])
    for rule, count in counts.items():
        say(f"{rule:6s} markers {count}")
    if markers:
        say(f"FAIL, {len(markers)} polygon(s) under the minimum area within {args.band} um of a partition edge")
        return 1
    say(f"PASS, no polygon under the minimum area within {args.band} um of a partition edge")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
