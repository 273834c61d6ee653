#!/usr/bin/env python3
"""Floorplan sizes"""

import argparse
import math
import re
import sys
from pathlib import Path


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(FP_\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+(BLOCK|RING|PAD)", body):
                blocks.add(name)
    return sizes, blocks


def read_instances(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    body = re.sub(r"//.*", "", module.group(1))
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", body, re.M | re.S):
        master, name = match.groups()
        if master not in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
            found.append((master, name.lstrip("\\")))
    return found


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def pair_map(text):
    return dict(item.split(":") for item in text.split())


def partition(args, settings):
    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.top)
    scan = pair_map(settings["FP_SCAN_CELLS"])
    row = float(settings["FP_ROW_HEIGHT"])
    site = float(settings["FP_SITE_WIDTH"])
    margin = float(settings["FP_CORE_MARGIN"])
    halo = float(settings["FP_MACRO_HALO"])
    utilization = float(settings["FP_UTILIZATION"])
    growth = float(settings["FP_GROWTH"])
    die_width = float(settings["FP_DIE_WIDTH"])

    # standard-cell area with the scan flops in
    print(f"floorplan: {len(instances)} instances in {args.netlist}")
    cell_area = 0.0
    macros = []
    missing = set()
    for master, name in instances:
        if master in blocks:
            macros.append((name, master, sizes[master]))
            continue
        master = scan.get(master, master)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")
    placed_area = cell_area * (1 + growth)

    # core width from the die, macro row along the north edge
    core_width = math.floor((die_width - 2 * margin) / site) * site
    macro_width = sum(size[0] for _, _, size in macros)
    row_width = macro_width + 2 * halo * len(macros)
    if row_width > core_width:
        sys.exit(f"floorplan: the macro row needs {row_width:.2f} um, the core is {core_width:.2f} um wide")
    blocked = sum((size[0] + 2 * halo) * (size[1] + halo) for _, _, size in macros)

    # Core height from the utilization of the free area, or the frozen
    # outline's, which a hardened partition keeps when it is built again.
    if settings.get("FP_DIE_HEIGHT"):
        die_height = float(settings["FP_DIE_HEIGHT"])
        core_height = die_height - 2 * margin
    else:
        core_height = snap((placed_area / utilization + blocked) / core_width, row)
        die_height = core_height + 2 * margin
    free = core_width * core_height - blocked
    print(f"floorplan: standard cells {cell_area:.0f} um2 with scan, {placed_area:.0f} um2 placed")
    print(f"floorplan: {len(macros)} macros {sum(s[0] * s[1] for _, _, s in macros):.0f} um2, blocked with halos {blocked:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, free {free:.0f} um2, utilization {placed_area / free:.3f}")
    return die_width, die_height, margin, [
        f"# {args.top}: {cell_area:.0f} um2 of cells with scan, {placed_area:.0f} um2 placed, {free:.0f} um2 free",
    ]


def top(args, settings):
    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.top)
    scan = pair_map(settings["FP_SCAN_CELLS"])
    row = float(settings["FP_ROW_HEIGHT"])
    site = float(settings["FP_SITE_WIDTH"])
    margin = float(settings["FP_CORE_MARGIN"])
    halo = float(settings["FP_MACRO_HALO"])
    channel = float(settings["FP_CHANNEL"])
    port_band = float(settings["FP_PORT_BAND"])
    strip_channel = float(settings["FP_STRIP_CHANNEL"])
    utilization = float(settings["FP_UTILIZATION"])
    growth = float(settings["FP_GROWTH"])
    aspect = [float(value) for value in settings["FP_ASPECT"].split(":")]

    print(f"floorplan: {len(instances)} instances in {args.netlist}")
    cell_area = 0.0
    partitions = []
    banks = []
    for master, name in instances:
        if master == settings["FP_PARTITION"]:
            partitions.append(sizes[master])
        elif master in blocks:
            banks.append(sizes[master])
        else:
            width, height = sizes[scan.get(master, master)]
            cell_area += width * height
    if len(partitions) != 4 or len(banks) != 8:
        sys.exit(f"floorplan: found {len(partitions)} partitions and {len(banks)} strip banks, not 4 and 8")
    placed_area = cell_area * (1 + growth)
    partition_width, partition_height = partitions[0]
    bank_width, bank_height = banks[0]

    # north band: port row, left banks, strip channel, right banks
    band_height = port_band + 2 * bank_height + strip_channel + 2 * halo
    stack_height = 4 * partition_height + 3 * channel
    core_height = snap(band_height + halo + stack_height, row)
    band_width = 4 * bank_width + 5 * 2 * halo

    # width from the aspect ratio, at least what the band and the spine need
    die_height = core_height + 2 * margin
    die_width = die_height * aspect[0] / aspect[1]
    spine_width = placed_area / utilization / stack_height
    needed = max(band_width, partition_width + channel + spine_width) + 2 * margin
    if needed > die_width:
        print(f"floorplan: the band or the spine needs {needed:.0f} um, wider than {aspect[0]:.0f}:{aspect[1]:.0f}")
        die_width = needed
    die_width = snap(die_width - 2 * margin, site) + 2 * margin
    core_width = die_width - 2 * margin
    spine = core_width - partition_width - channel
    free = core_width * core_height - 4 * partition_width * partition_height - 8 * (bank_width + 2 * halo) * (bank_height + 2 * halo)
    print(f"floorplan: standard cells {cell_area:.0f} um2 with scan, {placed_area:.0f} um2 placed")
    print(f"floorplan: north band {band_height:.1f} um, partition stack {stack_height:.1f} um, spine {spine:.1f} um wide")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, utilization of the free area {placed_area / free:.3f}")
    return die_width, die_height, margin, [
        f"# {args.top}: {cell_area:.0f} um2 of cells with scan, {placed_area:.0f} um2 placed, band {band_height:.1f} um",
        f"export FP_BAND_HEIGHT = {band_height:.2f}",
    ]


def main():
    parser = argparse.ArgumentParser(description="Derives the die and core of one level.")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    derive = partition if args.level == "partition" else top
    width, height, margin, notes = derive(args, settings)

    lines = notes + [
        f"export DIE_AREA = 0 0 {width:.2f} {height:.2f}",
        f"export CORE_AREA = {margin:.2f} {margin:.2f} {width - margin:.2f} {height - margin:.2f}",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.output}")


if __name__ == "__main__":
    main()
