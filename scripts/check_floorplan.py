#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap")
REPEATERS = {"sg13g2_buf": "X", "sg13g2_dlygate": "X", "sg13g2_inv": "Y"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

    # resolve references to other settings
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = bool(re.search(r"CLASS\s+BLOCK", body))
            masters[name] = (float(size.group(1)), float(size.group(2)), block)
    return masters


def read_def(path):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    layout["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        layout["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "box": None}
        if place and shape:
            x, y = int(place.group(2)), int(place.group(3))
            low_x, low_y, high_x, high_y = (int(value) for value in shape.groups())
            pin["box"] = (x + low_x, y + low_y, x + high_x, y + high_y)
        layout["pins"][name] = pin

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    layout["blockages"].append(tuple(int(value) for value in rect))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for entry in nets.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                layout["nets"][match.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in pins]
    return layout


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def box(component, masters, units):
    width, height, _ = masters[component["master"]]
    width, height = round(width * units), round(height * units)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    masters = read_lefs(args.lef)
    print(f"check_floorplan: reading {args.layout}")
    layout = read_def(args.layout)
    units = layout["units"]
    report = Report()

    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {unknown}")
    macros = {n: c for n, c in layout["components"].items() if masters[c["master"]][2]}
    cells = {n: c for n, c in layout["components"].items() if not masters[c["master"]][2]}
    row_height = round(float(settings["FP_ROW_HEIGHT"]) * units)
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + row_height)
    die = layout["die"]
    print(f"check_floorplan: {len(cells)} cells, {len(macros)} macros, {len(layout['pins'])} pins")

    # macros placed, fixed, inside the core, in their orientation
    halo = round(float(settings["FP_MACRO_HALO"]) * units)
    orients = [item.split(":") for item in settings["SMU_MACRO_ORIENT"].split()]
    for name, macro in sorted(macros.items()):
        rect = box(macro, masters, units)
        inside = macro["status"] == "FIXED" and rect[0] >= core[0] and rect[1] >= core[1] and rect[2] <= core[2] and rect[3] <= core[3]
        report.check(f"macro {name}", inside, f"{macro['status']} at ({rect[0] / units:.2f}, {rect[1] / units:.2f}), inside the core" if inside else f"{macro['status']}, box {rect} not fixed inside core {core}")
        wanted = next((orient for pattern, orient in orients if fnmatch.fnmatchcase(name, pattern)), None)
        report.check(f"orientation {name}", ORIENT.get(macro["orient"]) == wanted, f"{ORIENT.get(macro['orient'])}, wanted {wanted}")

    # macro row order and the north edge, where the level asks for them
    if "SMU_MACRO_ORDER" in settings:
        row = []
        for pattern in settings["SMU_MACRO_ORDER"].split():
            row += [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        xs = [macros[name]["x"] for name in row]
        report.check("macro order", xs == sorted(xs) and len(row) == len(macros), f"west to east {row}")
        tops = [box(macros[name], masters, units)[3] for name in row]
        report.check("macro row on the north edge", all(top == core[3] for top in tops), f"tops at {sorted({t / units for t in tops})} um, core top {core[3] / units} um")

    # halos: a hard blockage over each macro's halo, and no cell inside one
    kept = []
    for name, macro in sorted(macros.items()):
        if fnmatch.fnmatchcase(name, settings.get("SMU_HALO_EXEMPT", "")):
            continue
        rect = box(macro, masters, units)
        want = (max(rect[0] - halo, core[0]), max(rect[1] - halo, core[1]), min(rect[2] + halo, core[2]), min(rect[3] + halo, core[3]))
        covered = any(b[0] <= want[0] and b[1] <= want[1] and b[2] >= want[2] and b[3] >= want[3] for b in layout["blockages"])
        report.check(f"halo {name}", covered, f"{halo / units:g} um blocked" if covered else f"no placement blockage covers {want}")
        kept.append(want)
    intruders = []
    for name, cell in cells.items():
        if cell["x"] is None:
            continue
        rect = box(cell, masters, units)
        if any(rect[0] < k[2] and rect[2] > k[0] and rect[1] < k[3] and rect[3] > k[1] for k in kept):
            intruders.append(name)
    report.check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:5]}")

    # utilization: standard cells over the core less the macros and their halos
    cell_area = sum(masters[c["master"]][0] * masters[c["master"]][1] for c in cells.values() if not c["master"].startswith(NOT_LOGIC))
    clip = lambda r: (max(r[0], core[0]), max(r[1], core[1]), min(r[2], core[2]), min(r[3], core[3]))
    taken = [clip(r) for r in kept + layout["blockages"] + [box(m, masters, units) for m in macros.values()]]
    blocked = union_area([r for r in taken if r[2] > r[0] and r[3] > r[1]]) / units ** 2
    free = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2 - blocked
    utilization = cell_area / free
    target = float(settings["FP_UTILIZATION"])
    tolerance = float(settings["FP_UTILIZATION_TOLERANCE"])
    if settings.get("FP_UTILIZATION_BOUND") == "most":
        ok, rule = utilization <= target + tolerance, f"at most {100 * (target + tolerance):.0f}%"
    else:
        ok, rule = abs(utilization - target) <= tolerance, f"target {100 * target:.0f}% within {100 * tolerance:.0f} points"
    report.check("utilization", ok, f"{100 * utilization:.1f}% of {free:.0f} um2 free, {rule}")

    # pins on their edges
    plan = [item.split(":") for item in settings["SMU_PIN_PLAN"].split()]
    # The spine starts east of the partitions and their channel.
    partitions = [box(c, masters, units) for c in macros.values() if c["master"] == settings.get("FP_PARTITION")]
    spine = max((b[2] for b in partitions), default=die[2]) + round(float(settings.get("FP_CHANNEL", "0")) * units)
    sides = {
        "east": lambda b: b[2] == die[2],
        "west": lambda b: b[0] == die[0],
        "north": lambda b: b[3] == die[3],
        "south": lambda b: b[1] == die[1],
        "north_east": lambda b: b[3] == die[3] and b[0] >= spine,
        "north_west": lambda b: b[3] == die[3] and b[2] <= spine,
    }
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, pattern in plan if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None or pin["box"] is None or not sides[side](pin["box"]):
            misplaced.append(f"{name}@{side}")
    report.check("pin sides", not misplaced, f"{len(misplaced)} signal pins off their edge {misplaced[:5]}")

    # routing layers against the limits
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check("routing layers", settings["MAX_ROUTING_LAYER"] == top_layer, f"the flow routes up to {settings['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
    high = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND") and any(LAYERS.index(layer) > LAYERS.index(top_layer) for layer in pin["layers"])]
    report.check("signal pin layers", not high, f"{len(high)} signal pins above {top_layer} {high[:5]}")
    supply = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check("supply pin layer", supply == {supply_layer}, f"supply pins on {sorted(supply)}, wanted {supply_layer}")

    # scan flops in, and each chain traced from scan_in to scan_out
    pairs = dict(item.split(":") for item in settings["SMU_SCAN_CELLS"].split())
    # Spare flops stay off the chains, so that a fix can take one without a scan path.
    spares = [n for n, c in cells.items() if c["master"] in pairs and fnmatch.fnmatchcase(n, "spare_*")]
    plain = [n for n, c in cells.items() if c["master"] in pairs and n not in spares
             and not fnmatch.fnmatchcase(n, settings.get("SMU_SCAN_EXEMPT", "-"))]
    scanned = [n for n, c in cells.items() if c["master"] in pairs.values()]
    report.check("scan flops", scanned and not plain,
                 f"{len(scanned)} scan flops, {len(plain)} plain flops left {plain[:3]}, {len(spares)} spare flops off the chains")
    readers = {}
    pin_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            readers.setdefault(net, []).append((inst, pin))
            pin_net[(inst, pin)] = net
    split = settings["SMU_SCAN_SPLIT"].split()
    chains = sum(int(count) for count in split[1::2])
    first = int(settings["SMU_SCAN_FIRST"])
    for chain in range(first, first + chains):
        end = ("PIN", f"scan_out[{chain}]")
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length, ended, seen = 0, False, set()
        while net and not ended:
            # the next flop or scan_out, behind buffers that repair may have added
            frontier, net = [net], None
            while frontier and net is None and not ended:
                current = frontier.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in readers.get(current, []):
                    if (inst, pin) == end:
                        ended = True
                    elif pin == "SCD" and inst in cells:
                        length += 1
                        net = pin_net.get((inst, "Q"))
                        break
                    elif pin == "A" and inst in cells:
                        output = next((out for prefix, out in REPEATERS.items() if cells[inst]["master"].startswith(prefix)), None)
                        if output:
                            frontier.append(pin_net.get((inst, output)))
        report.check(f"scan chain {chain}", ended and length > 0, f"{length} flops from scan_in[{chain}] to scan_out[{chain}]" if ended else f"broken after {length} flops")

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
