#!/usr/bin/env python3
# Spare cell count
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_spares(path):
    """Masters of the spare cells of a DEF, cluster by cluster, and the number of other cells, fill left out."""
    clusters = collections.defaultdict(collections.Counter)
    others = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            match = SPARE.match(line)
            if match:
                clusters[int(match.group(2))][match.group(3)] += 1
            elif not FILL.match(COMPONENT.match(line).group(1)):
                others += 1
    if not in_components:
        raise ValueError(f"{path} has no COMPONENTS section")
    return clusters, others


def main():
    parser = argparse.ArgumentParser(description="Count each level's spare cells and check every cluster's mix.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=FILE of a final DEF")
    parser.add_argument("--mix", required=True, help="the mix as MASTER COUNT pairs")
    parser.add_argument("--tie", required=True, help="tie cell master")
    arguments = parser.parse_args()

    # the mix and its tie cells
    fields = arguments.mix.split()
    mix = collections.Counter({fields[index]: int(fields[index + 1]) for index in range(0, len(fields), 2)})
    failures = []
    for level_file in arguments.defs:
        level, _, path = level_file.partition("=")
        print(f"spare-cells: reading {path}", flush=True)
        try:
            clusters, others = read_spares(path)
        except (OSError, ValueError) as error:
            sys.exit(f"spare-cells: FAIL, {error}")
        if not clusters:
            failures.append(f"{level} has no spare cells")
            continue

        # each cluster holds the mix exactly, and enough tie cells for its inputs
        for cluster, masters in sorted(clusters.items()):
            ties = masters.pop(arguments.tie, 0)
            if masters != mix:
                missing = mix - masters
                extra = masters - mix
                failures.append(f"{level} cluster {cluster} differs from the mix: missing {dict(missing)}, "
                                f"extra {dict(extra)}")
            if ties == 0:
                failures.append(f"{level} cluster {cluster} has no tie cell")
            masters[arguments.tie] = ties
        cells = sum(sum(masters.values()) for masters in clusters.values())
        share = 100.0 * cells / (cells + others)
        print(f"spare-cells: {level}: {cells} spare cells in {len(clusters)} clusters, {share:.2f}% of "
              f"{cells + others} cells without fill, counted apart from the units")
    for failure in failures:
        print(f"spare-cells: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("spare-cells: PASS")


if __name__ == "__main__":
    main()
