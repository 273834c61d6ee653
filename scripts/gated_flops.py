#!/usr/bin/env python3
# Gated-flop count
import argparse
import collections
import re
import sys

import verilog_netlist

MAX_STEPS = 1000
GROUP = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{|[{}]")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clock_pins = []


def read_liberty(paths):
    """Direction of every pin and the kind of every cell: flop, latch, clock gate, buffer, inverter or logic."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        cell = None
        position = 0
        for match in GROUP.finditer(text):
            body = text[position:match.start()]
            position = match.end()
            # Pins of a test_cell group repeat the cell's own and are skipped.
            if len(stack) > 1 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell" and cell:
                pin = stack[-1][1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                if direction:
                    cell.directions[pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function:
                    cell.functions[pin] = function.group(1).replace(" ", "")
                if re.search(r"\bclock\s*:\s*true", body) and pin not in cell.clock_pins:
                    cell.clock_pins.append(pin)
            elif stack and stack[-1][0] == "cell" and cell:
                if re.search(r"\bff\s*\(", body) and cell.kind == "logic":
                    cell.kind = "flop"
                if re.search(r"\blatch\s*\(", body) and cell.kind == "logic":
                    cell.kind = "latch"
                if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                    cell.kind = "clock gate"
            if match.group(1):
                stack.append((match.group(1), match.group(2)))
                if match.group(1) == "cell":
                    cell = cells.setdefault(match.group(2), Cell(match.group(2)))
            elif match.group(0) == "{":
                stack.append(("group", None))
            else:
                if stack and stack[-1][0] == "cell":
                    cell = None
                if stack:
                    stack.pop()
    for cell in cells.values():
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if cell.kind == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()]", "", cell.functions.get(outputs[0], ""))
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell.kind = "inverter"
    return cells


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}

    def module_drivers(self, name):
        """Driving instance and pin of every net of a module."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.connections.items():
                if child is not None:
                    output = child.directions.get(pin) == "output"
                    names = verilog_netlist.port_bits(child, pin)
                else:
                    cell = self.cells.get(instance.cell)
                    if cell is None:
                        raise ValueError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
                    output = cell.directions.get(pin) == "output"
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                if output:
                    for pin_bit, net in zip(names, bits):
                        drivers[net] = (instance, pin_bit)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                drivers[net] = (None, source)
        self.drivers[name] = drivers
        return drivers

    def connection(self, instance, pin_bit):
        """Net on one bit of a pin of a module instance."""
        child = self.modules[instance.cell]
        pin = pin_bit.split("[")[0]
        bits = instance.connections.get(pin, [])
        names = verilog_netlist.port_bits(child, pin)
        return dict(zip(names, bits)).get(pin_bit)

    def trace(self, context, net):
        """Walk from a clock pin's net back to what drives the clock: a gate, a port or other logic."""
        for _ in range(MAX_STEPS):
            module_name, instance_path, parents = context
            if net is None:
                return "open", "unconnected clock pin"
            if net == verilog_netlist.CONSTANT:
                return "constant", "constant clock"
            driver = self.module_drivers(module_name).get(net)
            if driver is None:
                module = self.modules[module_name]
                if net.split("[")[0] in module.directions and parents:
                    parent_context, instance = parents
                    net = self.connection(instance, net)
                    context = parent_context
                    continue
                if net.split("[")[0] in module.directions:
                    return "port", net
                return "undriven", "/".join(instance_path + [net])
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            if instance.cell in self.modules:
                context = (instance.cell, instance_path + [instance.name], (context, instance))
                net = pin
                continue
            cell = self.cells[instance.cell]
            if cell.kind == "clock gate":
                return "gated", instance.cell
            if cell.kind in ("buffer", "inverter"):
                source = [p for p, direction in cell.directions.items() if direction == "input"][0]
                net = (instance.connections.get(source) or [None])[0]
                continue
            return "logic", instance.cell
        return "loop", f"no source within {MAX_STEPS} steps"


def count(modules, cells, top):
    tracer = Tracer(modules, cells)
    tally = collections.Counter()
    ungated = collections.Counter()
    groups = collections.Counter()
    latches = collections.Counter()
    levels = collections.Counter()
    copies_of = collections.Counter()

    def walk(context):
        module_name, instance_path, _ = context
        copies_of[module_name] += 1
        for instance in modules[module_name].instances:
            if instance.cell in modules:
                walk((instance.cell, instance_path + [instance.name], (context, instance)))
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                raise ValueError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            if cell.kind == "latch":
                latches[instance.cell] += 1
            if cell.kind != "flop":
                continue
            if len(cell.clock_pins) != 1:
                raise ValueError(f"flop cell {instance.cell} has {len(cell.clock_pins)} clock pins")
            net = (instance.connections.get(cell.clock_pins[0]) or [None])[0]
            kind, what = tracer.trace(context, net)
            tally[kind] += 1
            levels[(module_name, kind == "gated")] += 1
            groups[(module_name, re.sub(r"(\$.*|\[\d+\])+$", "", instance.name.split(".")[0]), kind, what)] += 1
            if kind != "gated":
                ungated[(kind, what)] += 1

    walk((top, [], None))
    return tally, ungated, groups, latches, levels, copies_of


def main():
    parser = argparse.ArgumentParser(description="Count the flops whose clock comes through a clock gate.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one a level")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--top", required=True, help="module of the design's top")
    parser.add_argument("--limit", type=float, required=True, help="least share of gated flops, in percent")
    parser.add_argument("--report", help="file for the breakdown by clock source and unit")
    arguments = parser.parse_args()

    # read the cells and the netlists
    print(f"gated-flops: reading {len(arguments.liberty)} Liberty files and {len(arguments.netlist)} netlists",
          flush=True)
    try:
        cells = read_liberty(arguments.liberty)
        modules = verilog_netlist.read(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"gated-flops: FAIL, {error}")
    gates = sorted(name for name, cell in cells.items() if cell.kind == "clock gate")
    if not gates:
        sys.exit("gated-flops: FAIL, no clock gate cell in the Liberty files")
    print(f"gated-flops: clock gate cells {', '.join(gates)}")
    if arguments.top not in modules:
        sys.exit(f"gated-flops: FAIL, module {arguments.top} is in no netlist")

    # trace every flop's clock, each copy of a block apart
    try:
        tally, ungated, groups, latches, levels, copies_of = count(modules, cells, arguments.top)
    except ValueError as error:
        sys.exit(f"gated-flops: FAIL, {error}")
    total = sum(tally.values())
    if total == 0:
        sys.exit("gated-flops: FAIL, no flops found")
    gated = tally["gated"]
    share = 100.0 * gated / total

    # report by level, by clock source and by unit
    lines = []
    for module_name in sorted({name for name, _ in levels}):
        copies = f", {copies_of[module_name]} copies" if copies_of[module_name] > 1 else ""
        lines.append(f"gated-flops: {module_name}{copies}: {levels[(module_name, True)]} flops gated, "
                     f"{levels[(module_name, False)]} not gated")
    for (kind, what), number in ungated.most_common():
        lines.append(f"gated-flops: not gated: {number} flops, clock from {kind} {what}")
    for cell, number in sorted(latches.items()):
        lines.append(f"gated-flops: {number} latches ({cell}) outside the count")
    lines.append(f"gated-flops: {gated} of {total} flops behind a clock gate, {share:.1f}% (limit {arguments.limit:g}%)")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n\n")
            handle.write(f"{'module':<16} {'unit':<28} {'clock':<10} {'source':<24} {'flops':>7}\n")
            for (module_name, unit, kind, what), number in sorted(groups.items()):
                handle.write(f"{module_name:<16} {unit:<28} {kind:<10} {what:<24} {number:>7}\n")
    if share < arguments.limit:
        print(f"gated-flops: FAIL, {share:.1f}% of flops gated, below {arguments.limit:g}%")
        sys.exit(1)
    print("gated-flops: PASS")


if __name__ == "__main__":
    main()
