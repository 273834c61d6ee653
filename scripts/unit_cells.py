#!/usr/bin/env python3
# Cells by unit
import argparse
import collections
import re
import sys


class Module:
    def __init__(self, name):
        self.name = name
        self.count = None
        self.cells = collections.Counter()
        self.submodules = collections.Counter()


def read_report(path):
    """Modules of a cell report, with their own cells and submodules, and the stated total of the hierarchy."""
    modules = {}
    module = None
    in_submodules = False
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^=== (.+) ===", line)
            if heading:
                module = modules.setdefault(heading.group(1), Module(heading.group(1)))
                in_submodules = False
                continue
            if module is None:
                continue
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit():
                continue
            number = int(fields[0])
            if fields[1:] == ["-", "submodules"]:
                in_submodules = True
            elif fields[2:] == ["cells"]:
                module.count = number
            elif in_submodules and fields[1] == "-" and len(fields) == 3:
                module.submodules[fields[2]] += number
            elif fields[1] != "-" and len(fields) == 3:
                module.cells[fields[2]] += number
    hierarchy = modules.pop("design hierarchy", None)
    return modules, hierarchy.count if hierarchy else None


def check_modules(modules):
    for module in modules.values():
        if module.count is None:
            raise ValueError(f"{module.name} has no cell count")
        listed = sum(module.cells.values())
        if listed != module.count:
            raise ValueError(f"{module.name}: its cell lines add up to {listed}, not to its count of {module.count}")
        for name in module.submodules:
            if name not in modules:
                raise ValueError(f"{module.name} holds {name}, which the report does not list")


def tally_units(modules, top, units, glue, registers):
    """Cells, registers and instances of each unit; a module that no unit names goes with its parent's unit."""
    owner = {name: unit for unit, names in units for name in names}
    cells = collections.Counter()
    flops = collections.Counter()
    instances = collections.Counter()
    found = set()

    def walk(name, copies, unit):
        module = modules[name]
        if name in owner:
            found.add(name)
            if owner[name] != unit:
                instances[owner[name]] += copies
            unit = owner[name]
        for cell, number in module.cells.items():
            cell_unit = owner.get(cell, unit)
            if cell in owner:
                found.add(cell)
                instances[cell_unit] += copies * number
            cells[cell_unit] += copies * number
            if registers.search(cell):
                flops[cell_unit] += copies * number
        for child, number in module.submodules.items():
            walk(child, copies * number, unit)

    walk(top, 1, glue)
    missing = sorted(set(owner) - found)
    if missing:
        raise ValueError(f"no module or cell {', '.join(missing)} under {top}")
    return cells, flops, instances


def type_totals(modules, top):
    totals = collections.Counter()

    def walk(name, copies):
        for cell, number in modules[name].cells.items():
            totals[cell] += copies * number
        for child, number in modules[name].submodules.items():
            walk(child, copies * number)

    walk(top, 1)
    return totals


def parse_unit(text):
    name, _, members = text.partition("=")
    if not name or not members:
        raise argparse.ArgumentTypeError(f"a unit is NAME=MODULE[,MODULE..], not {text!r}")
    return name, members.split(",")


def main():
    parser = argparse.ArgumentParser(description="Add up the cells of a level by unit and compare them with a flat run.")
    parser.add_argument("--units", required=True, help="cell report of the run with every module kept")
    parser.add_argument("--flat", required=True, help="cell report of the flat run of the same level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--unit", action="append", type=parse_unit, required=True,
                        help="NAME=MODULE[,MODULE..]: a unit and the modules or cells it starts at")
    parser.add_argument("--glue", default="top glue", help="name of what no unit takes")
    parser.add_argument("--registers", default=r"^sg13g2_s?df", help="pattern of register cell names")
    parser.add_argument("--differences", type=int, default=8, help="cell types listed by their difference")
    parser.add_argument("--table", help="file for the table of units, as reStructuredText")
    arguments = parser.parse_args()
    registers = re.compile(arguments.registers)

    # read both reports
    print(f"unit-cells: reading {arguments.units} and {arguments.flat}", flush=True)
    try:
        modules, stated = read_report(arguments.units)
        flat, _ = read_report(arguments.flat)
        check_modules(modules)
        check_modules(flat)
        if arguments.top not in modules or arguments.top not in flat:
            raise ValueError(f"module {arguments.top} is missing from a report")
        cells, flops, instances = tally_units(modules, arguments.top, arguments.unit, arguments.glue, registers)
    except (OSError, ValueError) as error:
        sys.exit(f"unit-cells: FAIL, {error}")
    print(f"unit-cells: {len(modules)} modules under {arguments.top}, {len(arguments.unit)} units")

    # add up the units and hold them against the stated total and the flat run
    unit_total = sum(cells.values())
    flat_total = flat[arguments.top].count
    flat_types = flat[arguments.top].cells
    unit_types = type_totals(modules, arguments.top)
    flat_registers = sum(number for cell, number in flat_types.items() if registers.search(cell))
    unit_registers = sum(flops.values())
    failures = []
    if stated is not None and stated != unit_total:
        failures.append(f"the units add up to {unit_total}, the report's hierarchy to {stated}")
    if flat_registers != unit_registers:
        failures.append(f"{unit_registers} registers by unit against {flat_registers} flat, so the runs differ in more "
                        "than logic")

    # report by unit
    names = [name for name, _ in arguments.unit] + [arguments.glue]
    members = dict(arguments.unit)
    members[arguments.glue] = [arguments.top]
    rows = [(name, ", ".join(members[name]), str(instances[name] or 1), f"{cells[name]:,}", f"{flops[name]:,}")
            for name in names]
    for name, modules_text, copies, count, flop_count in rows:
        print(f"unit-cells: {name:<24} {count:>7} cells {flop_count:>6} registers  {copies} x {modules_text}")
    difference = unit_total - flat_total
    share = 100.0 * difference / flat_total
    print(f"unit-cells: units, each alone {unit_total:,} cells, {unit_registers:,} registers")
    print(f"unit-cells: flat              {flat_total:,} cells, {flat_registers:,} registers")
    print(f"unit-cells: difference        {difference:+,} cells ({share:+.1f}% of flat)")
    changes = {cell: unit_types[cell] - flat_types[cell] for cell in set(unit_types) | set(flat_types)}
    for cell, change in sorted(changes.items(), key=lambda item: (-abs(item[1]), item[0]))[:arguments.differences]:
        print(f"unit-cells: {cell:<32} {flat_types[cell]:>6} flat {unit_types[cell]:>6} by unit {change:+6}")

    if arguments.table:
        header = ("unit", "modules", "instances", "cells", "registers")
        rows += [("sum of the units", "", "", f"{unit_total:,}", f"{unit_registers:,}"),
                 (f"{arguments.top} flat", "", "", f"{flat_total:,}", f"{flat_registers:,}")]
        widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        with open(arguments.table, "w") as handle:
            handle.write(rule + "\n" + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
            handle.write(rule + "\n")
            for row in rows:
                handle.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
            handle.write(rule + "\n")

    if failures:
        for failure in failures:
            print(f"unit-cells: FAIL, {failure}")
        sys.exit(1)
    print("unit-cells: PASS")


if __name__ == "__main__":
    main()
