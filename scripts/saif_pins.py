#!/usr/bin/env python3
# Net activity to cell pins
import argparse
import re
import sys

import verilog_netlist

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
STATES = ("T0", "T1", "TX", "TC")


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def entry(name, values):
    return f"({escape(name)} " + " ".join(f"({state} {values[state]})" for state in STATES) + ")"


def parse_groups(path):
    """The file as nested lists, one a parenthesized group."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise ValueError(f"{path}: not a complete SAIF file")
    return stack[0][0]


def read_instance(group, path):
    scope = Scope()
    for item in group[2:]:
        if not isinstance(item, list) or not item:
            raise ValueError(f"{path}: unexpected '{item}' in instance {group[1]}")
        if item[0] == "INSTANCE":
            scope.children[unescape(item[1])] = read_instance(item, path)
        elif item[0] == "NET":
            for entry in item[1:]:
                name = unescape(entry[0])
                values = {value[0]: int(value[1]) for value in entry[1:]}
                if not all(state in values for state in STATES):
                    raise ValueError(f"{path}: net {name} lacks one of {', '.join(STATES)}")
                scope.nets[name] = values
    return scope


def read_saif(path):
    groups = parse_groups(path)
    header = {}
    root = Scope()
    for item in groups[1:]:
        if item[0] == "INSTANCE":
            root.children[unescape(item[1])] = read_instance(item, path)
        else:
            header[item[0]] = item[1:]
    return header, root


class Tally:
    def __init__(self):
        self.cells = 0
        self.pins = 0
        self.annotated = 0
        self.constant = 0
        self.open = 0
        self.missing = []
        self.unknown = 0


def map_module(module, scope, modules, tally, path):
    """Pin activities of every leaf cell below a module instance, as SAIF lines."""
    lines = []
    for instance in module.instances:
        if instance.cell in modules:
            child = scope.children.get(instance.name)
            if child is None:
                raise ValueError(f"no activity for instance {'/'.join(path + [instance.name])}")
            lines.append(f"(INSTANCE {escape(instance.name)}")
            lines += map_module(modules[instance.cell], child, modules, tally, path + [instance.name])
            lines.append(")")
            continue
        tally.cells += 1
        entries = []
        for pin, bits in instance.connections.items():
            # Macro buses are declared [width-1:0], so the first bit connected is the highest.
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
            if not bits:
                tally.pins += 1
                tally.open += 1
            for name, bit in zip(names, bits):
                tally.pins += 1
                if bit == verilog_netlist.CONSTANT:
                    tally.constant += 1
                    continue
                values = scope.nets.get(bit)
                if values is None:
                    tally.missing.append("/".join(path + [bit]))
                    continue
                tally.annotated += 1
                tally.unknown += values["TX"] > 0
                entries.append(entry(name, values))
        if entries:
            lines.append(f"(INSTANCE {escape(instance.name)}")
            lines.append("(NET")
            lines += entries
            lines.append(")")
            lines.append(")")
    return lines


def scope_nets(scope):
    yield from scope.nets.values()
    for child in scope.children.values():
        yield from scope_nets(child)


def count_nets(scope):
    return len(scope.nets) + sum(count_nets(child) for child in scope.children.values())


def main():
    parser = argparse.ArgumentParser(description="Give each cell pin the activity of its net.")
    parser.add_argument("saif", help="net activity of the simulation")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one a level")
    parser.add_argument("--top", required=True, help="module of the design's top")
    parser.add_argument("--scope", required=True, help="instance path of the top in the file, with /")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # read the netlists and the net activity
    print(f"activity: reading {arguments.saif}", flush=True)
    try:
        modules = verilog_netlist.read(arguments.netlist)
        header, root = read_saif(arguments.saif)
    except (OSError, ValueError) as error:
        sys.exit(f"activity: FAIL, {error}")
    if arguments.top not in modules:
        sys.exit(f"activity: FAIL, module {arguments.top} is in no netlist")
    scope = root
    for name in arguments.scope.split("/"):
        if name not in scope.children:
            sys.exit(f"activity: FAIL, no instance {name} of {arguments.scope} in {arguments.saif}")
        scope = scope.children[name]

    # give every connected pin its net's figures, and the top's ports their own
    tally = Tally()
    top = modules[arguments.top]
    try:
        body = map_module(top, scope, modules, tally, [])
    except ValueError as error:
        sys.exit(f"activity: FAIL, {error}")
    ports = []
    for port in top.ports:
        for bit in verilog_netlist.port_bits(top, port):
            tally.pins += 1
            values = scope.nets.get(bit)
            if values is None:
                tally.missing.append(bit)
                continue
            tally.annotated += 1
            ports.append(entry(bit, values))
    if ports:
        body += ["(NET"] + ports + [")"]
    with open(arguments.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        for keyword in ("TIMESCALE", "DURATION"):
            if keyword not in header:
                sys.exit(f"activity: FAIL, {arguments.saif} has no {keyword}")
            handle.write(f"({keyword} {' '.join(header[keyword])})\n")
        for name in arguments.scope.split("/"):
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("\n".join(body))
        handle.write("\n" + ")" * len(arguments.scope.split("/")) + "\n)\n")

    # report the cover
    print(f"activity: {tally.cells} cells, {tally.pins} pins: {tally.annotated} given their net's activity, "
          f"{tally.constant} on constants, {tally.open} open, {len(tally.missing)} on nets the simulation lacks")
    if tally.annotated == 0:
        sys.exit("activity: FAIL, no pin matched a simulated net")
    duration = int(header["DURATION"][0])
    unknown_time = sum(values["TX"] for values in scope_nets(scope)) / max(1, duration * count_nets(scope))
    print(f"activity: {tally.unknown} pins unknown (X) for part of the window, "
          f"{100.0 * unknown_time:.2f}% of the nets' time unknown")
    for name in tally.missing[:10]:
        print(f"activity: not simulated: {name}")


if __name__ == "__main__":
    main()
