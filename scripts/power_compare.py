#!/usr/bin/env python3
# Power of the sign-off against the flat script
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE_LINE = re.compile(r"^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$")
PARTS = ("clock network", "registers", "logic", "SRAMs")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_instances(folder):
    """Cell and internal, switching and leakage power of every instance of one sign-off power run, in mW."""
    path = Path(folder) / "instances.tsv"
    instances = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not 6")
        instances[fields[0]] = (fields[1], tuple(1e3 * float(value) for value in fields[2:5]))
    return instances


def read_groups(folder):
    """Instances with a clock on an output, and registers, as the sign-off's clock run lists them."""
    path = Path(folder) / "clocks.log"
    groups = collections.defaultdict(set)
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
    if not groups["clock"] or not groups["sequential"]:
        raise ValueError(f"{path} lists no clock or no register instances")
    return groups


def read_flat(path):
    """Internal, switching and leakage power of every cell of one flat run, in mW."""
    cells = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match:
            cells[match.group(5).replace("\\", "")] = tuple(1e3 * float(match.group(k)) for k in (1, 2, 3))
    if not cells:
        raise ValueError(f"{path} holds no cell power")
    return cells


def part_of(name, cell, groups):
    if cell.startswith("RM_"):
        return "SRAMs"
    if name in groups["clock"]:
        return "clock network"
    return "registers" if name in groups["sequential"] else "logic"


def main():
    parser = argparse.ArgumentParser(description="Compare the sign-off's power by instance with the flat script's.")
    parser.add_argument("--signoff-top", required=True, help="the top's sign-off power folder")
    parser.add_argument("--signoff-partition", required=True, help="the partition's sign-off power folder")
    parser.add_argument("--flat", required=True, help="every cell's power in the flat script's run")
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # read both runs of the sign-off and the flat run
    print("power-compare: reading the sign-off's instances and clock groups, and the flat run", flush=True)
    try:
        top = read_instances(arguments.signoff_top)
        top_groups = read_groups(arguments.signoff_top)
        partition = read_instances(arguments.signoff_partition)
        partition_groups = read_groups(arguments.signoff_partition)
        flat = read_flat(arguments.flat)
    except (OSError, ValueError) as error:
        sys.exit(f"power-compare: FAIL, {error}")
    copies = sorted(name for name, (cell, _) in top.items() if cell == arguments.partition)
    if not copies:
        sys.exit(f"power-compare: FAIL, the top's sign-off run has no instance of {arguments.partition}")

    # Each copy counts at the partition's own run, as the top's sign-off takes it.
    signoff = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    own = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    physical = collections.Counter()
    matched = set()

    def add(level, name, cell, power, flat_name, groups):
        if PHYSICAL.match(cell):
            physical[level] += sum(power)
            return
        if flat_name not in flat:
            raise ValueError(f"{flat_name} of the sign-off's {level} run is not in {arguments.flat}")
        key = (level, part_of(name, cell, groups))
        for index in range(3):
            signoff[key][index] += power[index]
            own[key][index] += flat[flat_name][index]
        matched.add(flat_name)

    try:
        for name, (cell, power) in top.items():
            if cell != arguments.partition:
                add("top", name, cell, power, name, top_groups)
        for copy in copies:
            for name, (cell, power) in partition.items():
                add("partitions", name, cell, power, f"{copy}/{name}", partition_groups)
    except ValueError as error:
        sys.exit(f"power-compare: FAIL, {error}")
    unmatched = [name for name in flat if name not in matched]
    if unmatched:
        sys.exit(f"power-compare: FAIL, {len(unmatched)} cells of the flat run are in neither sign-off run "
                 f"({', '.join(unmatched[:3])})")

    # one row a level and part, then the totals
    lines = ["Power at full load by level and part, mW: the sign-off, the flat script and the difference", "",
             f"{'level':<12}{'part':<16}{'sign-off':>10}{'flat':>10}{'difference':>12}"
             f"{'internal':>10}{'switching':>11}{'leakage':>9}"]
    totals = [0.0, 0.0]
    for level in ("partitions", "top"):
        for part in PARTS:
            first, second = signoff[(level, part)], own[(level, part)]
            difference = [first[index] - second[index] for index in range(3)]
            totals[0] += sum(first)
            totals[1] += sum(second)
            lines.append(f"{level:<12}{part:<16}{sum(first):>10.3f}{sum(second):>10.3f}{sum(difference):>12.3f}"
                         f"{difference[0]:>10.3f}{difference[1]:>11.3f}{difference[2]:>9.3f}")
        totals[0] += physical[level]
    lines.append(f"{'total':<28}{totals[0]:>10.3f}{totals[1]:>10.3f}{totals[0] - totals[1]:>12.3f}")
    lines += ["", f"The partitions count {len(copies)} copies of the partition's own sign-off run "
              f"({', '.join(copies)}). The clock network is every instance with a clock on an output, as the "
              "sign-off's clock run lists them, in both columns. The fill and antenna cells, which the flat "
              f"netlists lack, add {1e3 * sum(physical.values()):.3f} uW to the total of the sign-off."]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power-compare: wrote {arguments.report}")


if __name__ == "__main__":
    main()
