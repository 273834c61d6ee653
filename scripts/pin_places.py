#!/usr/bin/env python3
"""Pin places from a DEF"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes place_pin commands that put each signal pin of a DEF back where it is.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin-places: no PINS section")

    # read each signal pin's layer, shape and place
    lines = []
    entries = re.split(r"\n\s*-\s+", "\n" + section.group(2))[1:]
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        shape = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if len(shape) != 1 or len(place) != 1 or place[0][2] != "N":
            sys.exit(f"pin-places: {name} is not one shape placed north: {entry.strip()[:120]}")
        layer, low_x, low_y, high_x, high_y = shape[0][0], *(int(value) for value in shape[0][1:])
        x, y = int(place[0][0]), int(place[0][1])
        center_x, center_y = x + (low_x + high_x) / 2, y + (low_y + high_y) / 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{center_x / units:g} {center_y / units:g}}}"
                     f" -pin_size {{{(high_x - low_x) / units:g} {(high_y - low_y) / units:g}}}")
    if len(lines) + sum(1 for e in entries if re.search(r"USE\s+(POWER|GROUND)", e)) != int(section.group(1)):
        sys.exit("pin-places: the PINS count does not match the entries read")

    header = [
        "# Signal pin places",
        f"# Written by scripts/pin_places.py from {args.source}. Do not edit.",
        "",
    ]
    Path(args.output).write_text("\n".join(header + sorted(lines)) + "\n")
    print(f"pin-places: {len(lines)} signal pins of {args.layout} written to {args.output}")


if __name__ == "__main__":
    main()
