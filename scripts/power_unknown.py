#!/usr/bin/env python3
# Nets that a power run's simulation leaves unknown, by level and by what drives them
import argparse
import collections
import sys

import saif_pins
import verilog_netlist

MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STORAGE = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dlh", "sg13g2_dll")
CLASSES = ("macro outputs", "behind macro outputs", "registers", "other logic", "ports")


def drivers_of(module, modules):
    """Every net of a module with the cell, pin and input nets of its driver."""
    aliases = {}
    for left, right in module.assigns:
        for net, source in zip(left, right):
            aliases[net] = source
    drivers = {}
    for instance in module.instances:
        child = modules.get(instance.cell)
        inputs = []
        outputs = []
        for pin, bits in instance.connections.items():
            if child is not None:
                is_output = child.directions.get(pin) == "output"
            elif instance.cell.startswith("RM_"):
                is_output = pin in MACRO_OUTPUTS
            else:
                is_output = pin in CELL_OUTPUTS
            for net in bits:
                if net != verilog_netlist.CONSTANT:
                    (outputs if is_output else inputs).append(net)
        for net in outputs:
            drivers[net] = (instance, inputs)
    for net, source in aliases.items():
        if source in drivers and net not in drivers:
            drivers[net] = drivers[source]
    return drivers


def classify(nets, drivers, modules):
    """The class of each unknown net: a macro output, a buffer or inverter chain behind one, a register,
    other logic, or a port of its level."""
    classes = {}

    def class_of(net, seen):
        if net in classes:
            return classes[net]
        driver = drivers.get(net)
        if driver is None:
            return "ports"
        instance, inputs = driver
        cell = instance.cell
        if cell in modules:
            return "ports"
        if cell.startswith("RM_"):
            return "macro outputs"
        if cell.startswith(STORAGE):
            return "registers"
        if cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) and len(inputs) == 1 and inputs[0] not in seen:
            if class_of(inputs[0], seen | {net}) in ("macro outputs", "behind macro outputs"):
                return "behind macro outputs"
        return "other logic"

    for net in nets:
        classes[net] = class_of(net, {net})
    return classes


def main():
    parser = argparse.ArgumentParser(description="Count a power run's unknown nets by level and driver.")
    parser.add_argument("saif", help="net activity of the simulation")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one a level")
    parser.add_argument("--top", required=True, help="module of the design's top")
    parser.add_argument("--scope", required=True, help="instance path of the top in the file, with /")
    parser.add_argument("--run", required=True, help="name of the run, for the report")
    arguments = parser.parse_args()

    try:
        modules = verilog_netlist.read(arguments.netlist)
        header, root = saif_pins.read_saif(arguments.saif)
    except (OSError, ValueError) as error:
        sys.exit(f"unknown: FAIL, {error}")
    if arguments.top not in modules:
        sys.exit(f"unknown: FAIL, module {arguments.top} is in no netlist")
    if "DURATION" not in header:
        sys.exit(f"unknown: FAIL, {arguments.saif} has no DURATION")
    duration = int(header["DURATION"][0])
    scope = root
    for name in arguments.scope.split("/"):
        if name not in scope.children:
            sys.exit(f"unknown: FAIL, no instance {name} of {arguments.scope} in {arguments.saif}")
        scope = scope.children[name]

    # the top and each instance of a lower level, with the nets of its own scope
    top = modules[arguments.top]
    levels = [("top", top, scope)]
    for instance in top.instances:
        if instance.cell in modules:
            child = scope.children.get(instance.name)
            if child is None:
                sys.exit(f"unknown: FAIL, no activity for instance {instance.name} in {arguments.saif}")
            levels.append((instance.name, modules[instance.cell], child))

    total_nets = 0
    total_unknown = 0
    total_time = 0
    total_toggling = 0
    lines = []
    for name, module, level_scope in levels:
        if not level_scope.nets:
            sys.exit(f"unknown: FAIL, {name} has no nets in {arguments.saif}")
        unknown = {net: values for net, values in level_scope.nets.items() if values["TX"] > 0}
        drivers = drivers_of(module, modules)
        classes = classify(unknown, drivers, modules)
        counts = collections.Counter(classes.values())
        whole = sum(values["TX"] >= duration for values in unknown.values())
        toggling = sum(values["TC"] > 0 for values in unknown.values())
        total_nets += len(level_scope.nets)
        total_unknown += len(unknown)
        total_time += sum(values["TX"] for values in unknown.values())
        total_toggling += toggling
        lines.append(f"unknown: {arguments.run}: {name}: {len(unknown)} of {len(level_scope.nets)} nets unknown "
                     f"({whole} for the whole window, {toggling} toggling): " +
                     ", ".join(f"{counts[kind]} {kind}" for kind in CLASSES))
    print("\n".join(lines))
    share = 100.0 * total_time / (total_nets * duration)
    print(f"unknown: {arguments.run}: {total_unknown} of {total_nets} nets unknown, {share:.2f}% of the nets' time, "
          f"{total_toggling} of them toggling")


if __name__ == "__main__":
    main()
