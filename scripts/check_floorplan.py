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
SUPPLIES = ("VDD", "VSS")
SAMPLE_STEP = 50.0
SEGMENT = r"^(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
WIRE = re.compile(SEGMENT + r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*(;)?$")
VIA = re.compile(SEGMENT + r"([A-Za-z]\w*)\s*(;)?$")
NET = re.compile(r"^-\s+(\S+)(?:\s+\(\s*\S+\s+\S+\s*\))*(?:\s+\+\s+USE\s+\w+)?\s*(;)?$")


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


def read_supply_pins(paths, wanted):
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in wanted):
                continue
            origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(POWER|GROUND)", pin.group(2))
                if not use:
                    continue
                net = "VDD" if use.group(1) == "POWER" else "VSS"
                for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2)):
                    low_x, low_y, high_x, high_y = (float(value) for value in rect)
                    rects.append((pin.group(1), net, (low_x + shift[0], low_y + shift[1], high_x + shift[0], high_y + shift[1])))
            pins[name] = rects
    return pins


def read_special_nets(text):
    special = {"found": False, "nets": {}, "unparsed": []}
    section = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return special
    special["found"] = True
    net = None
    for line in section.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        header = NET.match(line)
        wire = WIRE.match(line)
        via = VIA.match(line)
        use = re.match(r"^\+\s+USE\s+\w+\s*(;)?$", line)
        if header and net is None:
            net = special["nets"].setdefault(header.group(1).replace("\\", ""), {"wires": [], "vias": 0})
            ended = header.group(2)
        elif use and net is not None:
            ended = use.group(1)
        elif wire and net is not None:
            layer, width, shape = wire.group(1), int(wire.group(2)), wire.group(3)
            x1, y1 = int(wire.group(4)), int(wire.group(5))
            # A star repeats the coordinate of the first point.
            x2 = x1 if wire.group(6) == "*" else int(wire.group(6))
            y2 = y1 if wire.group(7) == "*" else int(wire.group(7))
            net["wires"].append({"layer": layer, "width": width, "shape": shape,
                                 "x": (min(x1, x2), max(x1, x2)), "y": (min(y1, y2), max(y1, y2))})
            ended = wire.group(8)
        elif via and net is not None:
            net["vias"] += 1
            ended = via.group(7)
        else:
            special["unparsed"].append(line)
            continue
        if ended:
            net = None
    if net is not None:
        special["unparsed"].append("the last net has no closing semicolon")
    if int(section.group(1)) != len(special["nets"]):
        special["unparsed"].append(f"SPECIALNETS {section.group(1)} but {len(special['nets'])} nets")
    return special


def read_grid(setting):
    grid = []
    for item in setting.split():
        fields = item.split(":")
        if len(fields) < 2 or fields[0] not in LAYERS or fields[1] not in ("rails", "horizontal", "vertical"):
            raise ValueError(f"{item}: wanted LAYER:rails, LAYER:horizontal or LAYER:vertical")
        entry = {"layer": fields[0], "kind": fields[1]}
        options = fields[2:]
        if len(options) % 2 or (entry["kind"] == "rails" and options):
            raise ValueError(f"{item}: options come in pairs and only on straps")
        for key, value in zip(options[::2], options[1::2]):
            if key == "logic" and re.fullmatch(r"\d+(\.\d+)?", value) and float(value) > 0:
                entry["logic"] = float(value)
            elif key == "ends" and re.fullmatch(r"\d+(\.\d+)?", value):
                entry["ends"] = float(value)
            elif key == "macros" and value:
                entry["macros"] = value
            elif key == "taps" and value.isdigit() and int(value) > 0:
                entry["taps"] = int(value)
            else:
                raise ValueError(f"{item}: cannot read {key}:{value}")
        if any(other["layer"] == entry["layer"] for other in grid):
            raise ValueError(f"{item}: {entry['layer']} given twice")
        grid.append(entry)
    if not grid:
        raise ValueError("no layers given")
    return grid


def along(wire, kind):
    if kind == "horizontal":
        return wire["x"], wire["y"][0]
    return wire["y"], wire["x"][0]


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

    layout["special"] = read_special_nets(text)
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

    # power grid: layers, rails and straps from the special nets
    special = layout["special"]
    wires = {net: special["nets"].get(net, {"wires": []})["wires"] for net in SUPPLIES}
    problems = special["unparsed"] + [f"no {net} net" for net in SUPPLIES if net not in special["nets"]]
    if not special["found"]:
        problems.insert(0, "no SPECIALNETS section")
    report.check("grid special nets", not problems,
                 ", ".join(f"{net} {len(wires[net])} wires and {special['nets'][net]['vias']} vias" for net in SUPPLIES if net in special["nets"])
                 if not problems else f"{len(problems)} faults, {problems[:3]}")
    try:
        grid = read_grid(settings["SMU_GRID"])
    except (KeyError, ValueError) as error:
        report.check("grid setting", False, f"SMU_GRID not read: {error}")
        grid = []
    wanted = {entry["layer"] for entry in grid}
    found = {wire["layer"] for net in SUPPLIES for wire in wires[net]}
    report.check("grid layers", bool(grid) and found == wanted, f"{sorted(found)}, wanted {sorted(wanted)}")
    for entry in grid:
        layer, kind = entry["layer"], entry["kind"]
        if kind == "rails":
            counts = {net: sum(w["layer"] == layer and w["shape"] == "FOLLOWPIN" for w in wires[net]) for net in SUPPLIES}
            report.check(f"grid rails {layer}", all(counts.values()), ", ".join(f"{net} {count}" for net, count in counts.items()) + " rails")
            continue
        straps = {net: [w for w in wires[net] if w["layer"] == layer and w["shape"] == "STRIPE"] for net in SUPPLIES}
        flat = lambda w: w["y"][0] == w["y"][1] and w["x"][0] < w["x"][1]
        upright = lambda w: w["x"][0] == w["x"][1] and w["y"][0] < w["y"][1]
        aligned = flat if kind == "horizontal" else upright
        # Taps cross the layer's direction, from the die edge in to the rail's outer strap.
        if kind == "horizontal":
            tap = lambda w: upright(w) and (w["y"][0] == die[1] or w["y"][1] == die[3])
        else:
            tap = lambda w: flat(w) and (w["x"][0] == die[0] or w["x"][1] == die[2])
        taps = {net: sum(tap(w) for w in straps[net]) for net in SUPPLIES}
        turned = [w for net in SUPPLIES for w in straps[net] if not aligned(w) and not tap(w)]
        wanted_taps = entry.get("taps", 0)
        report.check(f"grid straps {layer}", all(straps.values()) and not turned and all(count == wanted_taps for count in taps.values()),
                     ", ".join(f"{net} {len(straps[net]) - taps[net]}" for net in SUPPLIES) + f" straps, {len(turned)} not {kind}"
                     + (", " + ", ".join(f"{net} {taps[net]}" for net in SUPPLIES) + f" taps from the die edge, wanted {wanted_taps} each"
                        if wanted_taps or any(taps.values()) else ""))

        # sample points along the rows' centres, clear of the macros and their halos
        if "logic" in entry:
            reach = round(entry["logic"] * units)
            step = round(SAMPLE_STEP * units)
            exempt = settings.get("SMU_HALO_EXEMPT", "")
            clear = []
            for name, macro in macros.items():
                rect = box(macro, masters, units)
                margin = 0 if fnmatch.fnmatchcase(name, exempt) else halo
                clear.append((rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin))
            # Straps end at the outermost straps above them, so the rows' ends may go without.
            ends = round(entry.get("ends", 0) * units)
            points = []
            for row in layout["rows"]:
                y = row[1] + row_height // 2
                for x in range(row[0] + step // 2, row[2] + 1, step):
                    if x < core[0] + ends or x > core[2] - ends:
                        continue
                    if not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in clear):
                        points.append((x, y) if kind == "horizontal" else (y, x))
            bare = {}
            for net in SUPPLIES:
                spans = [along(w, kind) for w in straps[net]]
                bare[net] = [p for p in points if not any(low <= p[0] <= high and abs(p[1] - at) <= reach for (low, high), at in spans)]
            shown = lambda p: f"({p[0] / units:.1f}, {p[1] / units:.1f})" if kind == "horizontal" else f"({p[1] / units:.1f}, {p[0] / units:.1f})"
            report.check(f"grid {layer} over the logic", bool(points) and not any(bare.values()),
                         f"{len(points)} points every {SAMPLE_STEP:g} um along the rows"
                         + (f" but their last {entry['ends']:g} um" if entry.get("ends") else "") + ", "
                         + ", ".join(f"{net} {len(bare[net])} without a strap within {entry['logic']:g} um" + (f" from {shown(bare[net][0])}" if bare[net] else "") for net in SUPPLIES))

        # each supply pin of the macros crossed by a strap of its net
        if "macros" in entry:
            chosen = {n: m for n, m in macros.items() if fnmatch.fnmatchcase(m["master"], entry["macros"])}
            pins = read_supply_pins(args.lef, [entry["macros"]])
            crossed, missed = 0, []
            for name, macro in sorted(chosen.items()):
                if macro["orient"] not in ("N", "S", "FN", "FS"):
                    missed.append(f"{name} turned {macro['orient']}")
                    continue
                width, height = (round(size * units) for size in masters[macro["master"]][:2])
                for pin, net, rect in pins.get(macro["master"], []):
                    low_x, low_y, high_x, high_y = (round(value * units) for value in rect)
                    if macro["orient"] in ("S", "FN"):
                        low_x, high_x = width - high_x, width - low_x
                    if macro["orient"] in ("S", "FS"):
                        low_y, high_y = height - high_y, height - low_y
                    rect = (macro["x"] + low_x, macro["y"] + low_y, macro["x"] + high_x, macro["y"] + high_y)
                    start, end = (rect[0], rect[2]) if kind == "horizontal" else (rect[1], rect[3])
                    low, high = (rect[1], rect[3]) if kind == "horizontal" else (rect[0], rect[2])
                    if any(span[0] <= start and span[1] >= end and low <= at <= high for span, at in (along(w, kind) for w in straps[net])):
                        crossed += 1
                    else:
                        missed.append(f"{name}/{pin}")
            empty = [name for name, macro in chosen.items() if not pins.get(macro["master"])]
            report.check(f"grid {layer} across macro supply pins", bool(chosen) and not empty and not missed,
                         f"{crossed} pin shapes of {len(chosen)} macros crossed, {len(missed)} not {missed[:3]}"
                         + (f", no supply pins for {empty[:3]}" if empty else ""))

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
