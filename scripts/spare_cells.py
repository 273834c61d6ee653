#!/usr/bin/env python3
# Spare cell count
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+)(?:.*\(\s*(-?\d+)\s+(-?\d+)\s*\))?")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "L_LO", "L_HI"}
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
TIE_PINS = {"L_LO", "L_HI"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def read_spares(path):
    """Masters of the spare cells of a DEF, cluster by cluster, the number of other cells, fill left out,
    the spares that a change has joined to the logic, and each cluster's place."""
    clusters = collections.defaultdict(collections.Counter)
    spares = {}
    places = collections.defaultdict(list)
    others = 0
    section = None
    statement = []
    used = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
                continue
            if line.startswith("NETS"):
                section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("-"):
                match = SPARE.match(line)
                if match:
                    clusters[int(match.group(2))][match.group(3)] += 1
                    spares[match.group(1)] = (int(match.group(2)), match.group(3))
                    if match.group(4) is not None:
                        places[int(match.group(2))].append((int(match.group(4)) / 1000, int(match.group(5)) / 1000))
                elif not FILL.match(COMPONENT.match(line).group(1)):
                    others += 1
            elif section == "NETS":
                statement.append(line)
                if ";" not in line:
                    continue
                pins = PIN.findall(" ".join(statement).split("+")[0])
                statement = []
                # A spare gate is free while its inputs sit on a net that a spare tie drives and its output is
                # open. A spare scan flop is on a clock leaf and a chain, so it is free while its D is tied.
                tied = any(spares.get(inst, (0, ""))[1] in TIES and pin in TIE_PINS for inst, pin in pins)
                for inst, pin in pins:
                    if inst not in spares or spares[inst][1] in TIES:
                        continue
                    if SCAN_FLOP.match(spares[inst][1]):
                        if pin == "D" and not tied:
                            used.add(inst)
                    elif (pin in OUTPUTS and len(pins) > 1) or (pin not in OUTPUTS and not tied):
                        used.add(inst)
    if not clusters:
        raise ValueError(f"{path} has no spare cells in a COMPONENTS section")
    return clusters, others, {name: spares[name] for name in sorted(used)}, places


def main():
    parser = argparse.ArgumentParser(description="Count each level's spare cells and check every cluster's mix.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=FILE of a final DEF")
    parser.add_argument("--mix", required=True, help="the mix as MASTER COUNT pairs")
    parser.add_argument("--tie", required=True, help="tie-low cell master")
    parser.add_argument("--tie-high", help="tie-high cell master of the scan flops' resets")
    arguments = parser.parse_args()

    # the mix and its tie cells
    fields = arguments.mix.split()
    mix = collections.Counter({fields[index]: int(fields[index + 1]) for index in range(0, len(fields), 2)})
    failures = []
    for level_file in arguments.defs:
        level, _, path = level_file.partition("=")
        print(f"spare-cells: reading {path}", flush=True)
        try:
            clusters, others, used, places = read_spares(path)
        except (OSError, ValueError) as error:
            sys.exit(f"spare-cells: FAIL, {error}")
        if not clusters:
            failures.append(f"{level} has no spare cells")
            continue

        # each cluster holds the mix exactly, and enough tie cells for its inputs
        for cluster, masters in sorted(clusters.items()):
            ties = masters.pop(arguments.tie, 0)
            high = masters.pop(arguments.tie_high, 0) if arguments.tie_high else 0
            if masters != mix:
                missing = mix - masters
                extra = masters - mix
                failures.append(f"{level} cluster {cluster} differs from the mix: missing {dict(missing)}, "
                                f"extra {dict(extra)}")
            if ties == 0:
                failures.append(f"{level} cluster {cluster} has no tie cell")
            if arguments.tie_high and high != (1 if any(SCAN_FLOP.match(master) for master in mix) else 0):
                failures.append(f"{level} cluster {cluster} has {high} {arguments.tie_high} cells for its scan flops' resets")
            masters[arguments.tie] = ties
            if high:
                masters[arguments.tie_high] = high
        cells = sum(sum(masters.values()) for masters in clusters.values())
        share = 100.0 * cells / (cells + others)
        print(f"spare-cells: {level}: {cells} spare cells in {len(clusters)} clusters, {share:.2f}% of "
              f"{cells + others} cells without fill, counted apart from the units")

        # the spares that a change has used, and what each cluster has left
        by_kind = collections.Counter(master for _, master in used.values())
        print(f"spare-cells: {level}: {len(used)} spares used" +
              (", " + ", ".join(f"{count} {master}" for master, count in sorted(by_kind.items())) if used else ""))
        for cluster, masters in sorted(clusters.items()):
            taken = collections.Counter(master for number, master in used.values() if number == cluster)
            if not taken:
                continue
            x, y = (sum(point[axis] for point in places[cluster]) / len(places[cluster]) for axis in (0, 1))
            left = collections.Counter({master: count for master, count in masters.items()
                                        if master not in TIES}) - taken
            print(f"spare-cells: {level}: cluster {cluster} at ({x:.0f}, {y:.0f}) um used "
                  f"{', '.join(sorted(taken.elements()))}; left {', '.join(sorted(left.elements())) or 'none'}")
        free = collections.Counter()
        for masters in clusters.values():
            free.update({master: count for master, count in masters.items() if master not in TIES})
        free.subtract(by_kind)
        print(f"spare-cells: {level}: free {', '.join(f'{count} {master}' for master, count in sorted(free.items()))}")
    for failure in failures:
        print(f"spare-cells: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("spare-cells: PASS")


if __name__ == "__main__":
    main()
