#!/usr/bin/env python3
# Power by unit
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

import gated_flops
import verilog_netlist

# Cells named by the tools take the unit of the named cells they connect to.
TOOL_NAME = re.compile(r"^(_\d+_|clockgate\$_\d+|(rebuffer|load_slew|hold|fanout|input|output|wire|split|place|"
                       r"max_length|max_cap|clkbuf|clkload|delaybuf|net|eco|repair|ANTENNA|FILLER|TAP|PHY)\w*)$")
INSTANCE_LINE = re.compile(r"^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$")
TOTAL_LINE = re.compile(r"^design total\s+([-0-9.eE+]+)\s*$")
CLOCK_KINDS = ("buffer", "inverter", "clock gate")
SEQUENTIAL_KINDS = ("flop", "latch")
UNATTRIBUTED = "no unit"
TO_BLOCKS = "clock, top to the partitions' pins"


class Cell:
    def __init__(self, name, kind, instance):
        self.name = name
        self.kind = kind
        self.instance = instance
        self.unit = None
        self.clock = None
        self.level = 0
        self.gate = None
        self.sinks = set()


def read_units(path):
    """Units in their file's order, each with its name patterns."""
    units = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            raise ValueError(f"{path}:{number}: a unit needs a name and at least one pattern")
        units.append((fields[0], fields[1:]))
    if not units:
        raise ValueError(f"{path}: no units")
    return units


def read_macros(paths):
    """Cells of the Liberty files that hold a memory group."""
    macros = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"\bmemory\s*\(", text[start:end]):
                macros.add(name)
    return macros


def read_cell_power(path):
    """Internal, switching and leakage power of every cell, and the design's total, in watts."""
    power = {}
    total = None
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = tuple(float(match.group(k)) for k in (1, 2, 3))
            continue
        match = TOTAL_LINE.match(line)
        if match:
            total = float(match.group(1))
    if not power or total is None:
        raise ValueError(f"{path} holds no cell power or no design total")
    return power, total


class Level:
    """Cells and nets of one module, with its clock trees traced from its ports."""

    def __init__(self, module, modules, liberty, macros):
        self.module = module
        self.liberty = liberty
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.children = []
        self.aliases = {}
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.aliases[net] = source
        for instance in module.instances:
            if instance.cell in modules:
                self.children.append(instance)
                child = modules[instance.cell]
                for pin, bits in instance.connections.items():
                    for pin_bit, net in zip(verilog_netlist.port_bits(child, pin), bits):
                        if child.directions.get(pin) == "output":
                            self.drivers[self.net_of(net)] = (instance.name, pin_bit)
                        else:
                            self.loads[self.net_of(net)].append((instance.name, pin_bit))
                continue
            if instance.cell not in liberty:
                raise ValueError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            kind = "macro" if instance.cell in macros else liberty[instance.cell].kind
            cell = Cell(instance.name, kind, instance)
            self.cells[instance.name] = cell
            for net in self.outputs(cell):
                self.drivers[net] = (instance.name, None)
            for net in self.inputs(cell, pins=True):
                self.loads[net[0]].append((instance.name, net[1]))

    def net_of(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def pins(self, cell, direction):
        directions = self.liberty[cell.instance.cell].directions
        for pin, bits in cell.instance.connections.items():
            if directions.get(pin) == direction:
                for net in bits:
                    if net != verilog_netlist.CONSTANT:
                        yield self.net_of(net), pin

    def outputs(self, cell):
        return [net for net, _ in self.pins(cell, "output")]

    def inputs(self, cell, pins=False):
        return list(self.pins(cell, "input")) if pins else [net for net, _ in self.pins(cell, "input")]

    def clock_input(self, cell):
        if cell.kind == "clock gate":
            return self.net_of(cell.instance.connections["CLK"][0])
        return self.inputs(cell)[0]

    def clock_ports(self):
        """Input ports that reach a register's clock pin through buffers and clock gates."""
        ports = set()
        for cell in self.cells.values():
            if cell.kind not in SEQUENTIAL_KINDS:
                continue
            for pin in self.liberty[cell.instance.cell].clock_pins:
                net = self.net_of((cell.instance.connections.get(pin) or [None])[0])
                for _ in range(gated_flops.MAX_STEPS):
                    driver = self.drivers.get(net)
                    if driver is None:
                        if self.module.directions.get(net.split("[")[0]) == "input":
                            ports.add(net)
                        break
                    source = self.cells.get(driver[0])
                    if source is None or source.kind not in CLOCK_KINDS:
                        break
                    net = self.clock_input(source)
        return sorted(ports)

    def trace_clocks(self):
        """Mark every clock cell with its clock, depth and the gate above it, and return every sink's."""
        sinks = {}
        for port in self.clock_ports():
            stack = [(port, 0, None)]
            while stack:
                net, depth, gate = stack.pop()
                for name, pin in self.loads.get(net, []):
                    cell = self.cells.get(name)
                    if cell is None:
                        sinks[name] = (port, gate)
                        continue
                    if cell.kind in ("buffer", "inverter") or (cell.kind == "clock gate" and pin == "CLK"):
                        cell.clock = port
                        cell.level = depth + 1
                        cell.gate = gate
                        below = name if cell.kind == "clock gate" else gate
                        for output in self.outputs(cell):
                            stack.append((output, depth + 1, below))
                    elif cell.kind == "macro" or (cell.kind in SEQUENTIAL_KINDS
                                                  and pin in self.liberty[cell.instance.cell].clock_pins):
                        sinks[name] = (port, gate)
        return sinks

    def attribute(self, unit_of_name):
        """Give every cell off the clock network a unit: by its name, else by what it drives, else by its drivers."""
        for cell in self.cells.values():
            cell.unit = None
        queue = collections.deque()
        for cell in self.cells.values():
            if cell.clock is None and not TOOL_NAME.match(cell.name):
                cell.unit = unit_of_name(cell.name)
                if cell.unit is not None:
                    queue.append(cell)

        # back through the logic in front of each named cell, the nearest first
        while queue:
            cell = queue.popleft()
            for net in self.inputs(cell):
                driver = self.drivers.get(net)
                source = self.cells.get(driver[0]) if driver else None
                if source is not None and source.unit is None and source.clock is None:
                    source.unit = cell.unit
                    queue.append(source)

        # forward to the logic that drives only ports and block pins
        queue.extend(cell for cell in self.cells.values() if cell.unit is not None)
        while queue:
            cell = queue.popleft()
            for net in self.outputs(cell):
                for name, _ in self.loads.get(net, []):
                    load = self.cells.get(name)
                    if load is not None and load.unit is None and load.clock is None:
                        load.unit = cell.unit
                        queue.append(load)

    def attribute_clocks(self, sink_units, unit_of_name):
        """A clock cell whose sinks are all in one unit joins that unit. One that feeds several takes the unit
        of its own name, if it has one, or stays in the tree."""
        below = collections.defaultdict(list)
        for cell in self.cells.values():
            if cell.clock is not None:
                for net in self.outputs(cell):
                    below[cell.name] += [name for name, _ in self.loads.get(net, [])]
        for cell in sorted((cell for cell in self.cells.values() if cell.clock is not None), key=lambda c: -c.level):
            units = set()
            for name in below[cell.name]:
                child = self.cells.get(name)
                if child is not None and child.clock is not None:
                    units |= child.sinks
                elif name in sink_units:
                    units.add(sink_units[name] or UNATTRIBUTED)
            cell.sinks = units
            if len(units) == 1:
                cell.unit = next(iter(units))
            elif not TOOL_NAME.match(cell.name):
                cell.unit = unit_of_name(cell.name)


def flatten(top, blocks, unit_of_name):
    """Every cell of the design by its full name, with its level and, for a register, its clock and gate."""
    cells = {}
    top_sinks = top.trace_clocks()
    top.attribute(unit_of_name)
    sink_units = {name: top.cells[name].unit if name in top.cells else TO_BLOCKS for name in top_sinks}
    top.attribute_clocks(sink_units, unit_of_name)
    for cell in top.cells.values():
        cells[cell.name] = ("top", cell, top_sinks.get(cell.name))

    # Each copy of a block is attributed on its own, since a pattern may name one copy alone.
    block_sinks = {name: block.trace_clocks() for name, block in blocks.items()}
    for child in top.children:
        block = blocks[child.cell]
        sinks = block_sinks[child.cell]
        prefix = f"{child.name}/"
        block.attribute(lambda name: unit_of_name(prefix + name))
        block.attribute_clocks({name: block.cells[name].unit for name in sinks if name in block.cells},
                               lambda name: unit_of_name(prefix + name))
        for cell in block.cells.values():
            copy = Cell(prefix + cell.name, cell.kind, cell.instance)
            copy.unit, copy.clock, copy.level, copy.sinks = cell.unit, cell.clock, cell.level, cell.sinks
            copy.gate = cell.gate and prefix + cell.gate
            cells[copy.name] = (child.name, copy, sinks.get(cell.name))
    return cells


def row_of(level, cell):
    """The table row of a cell: its unit, else its clock tree."""
    if cell.unit is not None:
        return cell.unit
    if cell.clock is not None:
        scope = "top" if level == "top" else "partition"
        branch = f"under {cell.gate.split('/')[-1].removesuffix('.u_cell')}" if cell.gate else "free"
        return f"clock, {scope} {cell.clock} {branch}"
    return UNATTRIBUTED


def milliwatts(figures):
    return 1e3 * sum(figures)


def main():
    parser = argparse.ArgumentParser(description="Break power runs down by unit, clock tree depth and free clock.")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=FILE, every cell's power in one run; the tables are sorted by the first run")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one a level")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--top", required=True, help="module of the design's top")
    parser.add_argument("--units", required=True, help="file of units and their cell name patterns")
    parser.add_argument("--unattributed-limit", type=float, default=2.0,
                        help="largest share of standard-cell power left in no unit, in percent")
    parser.add_argument("--report", required=True, help="file for the tables")
    arguments = parser.parse_args()

    # read the runs, units, cells and netlists
    runs = []
    try:
        for run in arguments.run:
            name, _, path = run.partition("=")
            if not path:
                raise ValueError(f"run '{run}' is not NAME=FILE")
            print(f"power-units: reading the {name} run from {path}", flush=True)
            runs.append((name, *read_cell_power(path)))
        units = read_units(arguments.units)
        print(f"power-units: reading {len(arguments.liberty)} Liberty files and {len(arguments.netlist)} netlists",
              flush=True)
        liberty = gated_flops.read_liberty(arguments.liberty)
        macros = read_macros(arguments.liberty)
        modules = verilog_netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError(f"module {arguments.top} is in no netlist")
        top = Level(modules[arguments.top], modules, liberty, macros)
        blocks = {child.cell: Level(modules[child.cell], modules, liberty, macros) for child in top.children}
    except (OSError, ValueError) as error:
        sys.exit(f"power-units: FAIL, {error}")

    def unit_of_name(name):
        for unit, patterns in units:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return unit
        return None

    # attribute every cell, then hold the units and runs to the netlists
    print(f"power-units: tracing the clocks and attributing {len(top.cells)} top cells and "
          f"{len(top.children)} blocks", flush=True)
    cells = flatten(top, blocks, unit_of_name)
    for unit, patterns in units:
        for pattern in patterns:
            matcher = re.compile(fnmatch.translate(pattern))
            if not any(matcher.match(name) for name in cells):
                sys.exit(f"power-units: FAIL, pattern {pattern} of unit {unit} matches no cell")
    for name, power, _ in runs:
        missing = [cell for cell in cells if cell not in power]
        unknown = [cell for cell in power if cell not in cells]
        if missing or unknown:
            sys.exit(f"power-units: FAIL, the {name} run lacks {len(missing)} cells ({', '.join(missing[:3])}) "
                     f"and has {len(unknown)} cells the netlists lack ({', '.join(unknown[:3])})")

    # add up each run by row, clock depth, free register and level
    names = [run[0] for run in runs]
    parts = ("flops", "logic", "clock")
    table = collections.defaultdict(float)
    macros_mw = collections.defaultdict(float)
    counts = collections.defaultdict(collections.Counter)
    tree = collections.defaultdict(float)
    tree_cells = collections.Counter()
    by_type = collections.defaultdict(float)
    by_type_cells = collections.Counter()
    free = collections.defaultdict(float)
    free_count = collections.Counter()
    levels = collections.defaultdict(float)
    for name, (level, cell, sink) in cells.items():
        row = row_of(level, cell)
        part = "clock" if cell.clock is not None else "flops" if cell.kind in SEQUENTIAL_KINDS else "logic"
        scope = "top" if level == "top" else "partition"
        counts[row]["cells"] += 1
        is_free = cell.kind in SEQUENTIAL_KINDS and sink is not None and sink[1] is None
        if cell.kind in SEQUENTIAL_KINDS:
            counts[row]["flops"] += 1
            counts[row]["free"] += is_free
        if is_free:
            free_count[(scope, row)] += 1
        depth_key = (scope, cell.clock, cell.level, "gated" if cell.gate else "free")
        type_key = (scope, cell.clock, "gated" if cell.gate else "free", cell.instance.cell)
        if cell.clock is not None:
            tree_cells[depth_key] += 1
            by_type_cells[type_key] += 1
        for run_name, power, _ in runs:
            value = milliwatts(power[name])
            if cell.kind == "macro":
                macros_mw[run_name] += value
                levels[(level, run_name, "macros")] += value
                continue
            table[(row, run_name, part)] += value
            levels[(level, run_name, "cells")] += value
            if cell.clock is not None:
                levels[(level, run_name, "clock")] += value
            if is_free:
                free[(scope, row, run_name)] += value
            if cell.clock is not None:
                tree[(depth_key, run_name)] += value
                by_type[(type_key, run_name, "total")] += value
                by_type[(type_key, run_name, "internal")] += milliwatts(power[name][:1])
                by_type[(type_key, run_name, "switching")] += milliwatts(power[name][1:2])

    # the cells must add up to the design's total, with little left in no unit
    lines = []
    cells_mw = {}
    for run_name, power, total in runs:
        summed = milliwatts(value for figures in power.values() for value in figures)
        cells_mw[run_name] = summed - macros_mw[run_name]
        lines.append(f"power-units: {run_name}: {len(power)} cells, standard cells {cells_mw[run_name]:.3f} mW, "
                     f"SRAMs {macros_mw[run_name]:.3f} mW, design total {1e3 * total:.3f} mW")
        if abs(summed - 1e3 * total) > 1e-3 * abs(1e3 * total):
            print("\n".join(lines))
            sys.exit(f"power-units: FAIL, the {run_name} run's cells add up to {summed:.3f} mW, "
                     f"not its total {1e3 * total:.3f} mW")
        unattributed = sum(table[(UNATTRIBUTED, run_name, part)] for part in parts)
        share = 100.0 * unattributed / cells_mw[run_name] if cells_mw[run_name] else 0.0
        lines.append(f"power-units: {run_name}: {unattributed:.3f} mW ({share:.1f}%) of standard-cell power "
                     f"in no unit (limit {arguments.unattributed_limit:g}%)")
        if share > arguments.unattributed_limit:
            print("\n".join(lines))
            sys.exit(f"power-units: FAIL, {share:.1f}% of the {run_name} run's standard-cell power is in no unit")
    print("\n".join(lines))

    # write the tables, largest first in the first run
    def unit_mw(row, run_name):
        return sum(table[(row, run_name, part)] for part in parts)

    first = names[0]
    rows = sorted(counts, key=lambda row: (-unit_mw(row, first), row))
    width = max(len(row) for row in rows) + 2
    out = ["Standard-cell power by unit, mW at the typical corner", ""]
    out.append(f"{'unit':<{width}}{'cells':>7}{'flops':>7}{'free':>6}" +
               "".join(f"{run_name:>12}{'share':>8}" for run_name in names))
    for row in rows:
        out.append(f"{row:<{width}}{counts[row]['cells']:>7}{counts[row]['flops']:>7}{counts[row]['free']:>6}" +
                   "".join(f"{unit_mw(row, run_name):>12.3f}{100.0 * unit_mw(row, run_name) / cells_mw[run_name]:>7.1f}%"
                           for run_name in names))
    out.append(f"{'standard cells':<{width + 20}}" +
               "".join(f"{cells_mw[run_name]:>12.3f}{'':>8}" for run_name in names))
    out.append(f"{'SRAM macros':<{width + 20}}" + "".join(f"{macros_mw[run_name]:>12.3f}{'':>8}" for run_name in names))
    out += ["", f"Registers, logic and clock cells of each unit in the {first} run, mW", ""]
    out.append(f"{'unit':<{width}}" + "".join(f"{part:>10}" for part in parts) + f"{'total':>10}")
    for row in rows:
        out.append(f"{row:<{width}}" + "".join(f"{table[(row, first, part)]:>10.3f}" for part in parts) +
                   f"{unit_mw(row, first):>10.3f}")

    out += ["", "Clock network by depth from the clock port of its level: buffers, inverters and clock gates, on a free "
            "or a gated clock at their input, mW", ""]
    out.append(f"{'level':<11}{'clock':<10}{'depth':>6}  {'branch':<8}{'cells':>6}" +
               "".join(f"{run_name:>12}" for run_name in names))
    for key in sorted(tree_cells):
        scope, clock, depth, branch = key
        out.append(f"{scope:<11}{clock:<10}{depth:>6}  {branch:<8}{tree_cells[key]:>6}" +
                   "".join(f"{tree[(key, run_name)]:>12.3f}" for run_name in names))

    out += ["", "Clock network by cell type: the buffers, inverters and clock gates of each level and clock, on a free "
            f"or a gated clock at their input, with the internal and switching power of the {first} run and the "
            "total of every run, mW", ""]
    out.append(f"{'level':<11}{'clock':<10}{'branch':<8}{'cell':<18}{'cells':>6}{'internal':>10}{'switching':>10}" +
               "".join(f"{run_name:>12}" for run_name in names))
    for key in sorted(by_type_cells):
        scope, clock, branch, cell_type = key
        out.append(f"{scope:<11}{clock:<10}{branch:<8}{cell_type:<18}{by_type_cells[key]:>6}"
                   f"{by_type[(key, first, 'internal')]:>10.3f}{by_type[(key, first, 'switching')]:>10.3f}" +
                   "".join(f"{by_type[(key, run_name, 'total')]:>12.3f}" for run_name in names))

    out += ["", "Registers on a free clock, with no clock gate between them and their level's clock port, mW", ""]
    out.append(f"{'level':<11}{'unit':<{width}}{'flops':>6}" + "".join(f"{run_name:>12}" for run_name in names))
    for scope, row in sorted(free_count, key=lambda key: -free[(*key, first)]):
        out.append(f"{scope:<11}{row:<{width}}{free_count[(scope, row)]:>6}" +
                   "".join(f"{free[(scope, row, run_name)]:>12.3f}" for run_name in names))

    out += ["", "Levels: standard cells, the clock network among them, and SRAMs, mW", ""]
    kinds = ("cells", "clock", "macros")
    out.append(f"{'level':<16}" + "".join(f"{run_name + ' ' + kind:>18}" for run_name in names for kind in kinds))
    for level in ["top"] + sorted({key[0] for key in levels} - {"top"}) + ["all"]:
        figures = []
        for run_name in names:
            for kind in kinds:
                value = sum(levels[key] for key in levels if key[1:] == (run_name, kind) and level in (key[0], "all"))
                figures.append(f"{value:>18.3f}")
        out.append(f"{level:<16}" + "".join(figures))
    Path(arguments.report).write_text("\n".join(lines + [""] + out) + "\n")
    print(f"power-units: wrote {arguments.report}")
    print("power-units: PASS")


if __name__ == "__main__":
    main()
