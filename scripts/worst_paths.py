#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode from sign-off reports.

Reads the slack check of each report.json given and prints, for every mode,
the setup and hold item with the least slack over the corners: slack, corner,
start and end. It prints nothing of its own judgement; a report without a
slack check, an item whose text it can't read, or a mode without both a setup
and a hold item stops it with an error.

    scripts/worst_paths.py build/signoff/smu_partition/report.json build/signoff/smu/report.json
"""
import argparse
import json
import re
import sys

ITEM = re.compile(r"^(setup|hold)/([^/]+)/([^/]+)$")
TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\), (.+?) to (.+)$")


def worst(path):
    with open(path) as file:
        report = json.load(file)
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise SystemExit(f"worst-paths: FAIL {path} has no slack items")
    found = {}
    for item in slack["items"]:
        name = ITEM.match(item.get("name", ""))
        if not name:
            continue
        kind, mode, corner = name.groups()
        text = TEXT.match(item.get("text", ""))
        if not text:
            raise SystemExit(f"worst-paths: FAIL {path}: can't read {item.get('name')}: {item.get('text')!r}")
        value = float(text.group(1))
        key = (mode, kind)
        if key not in found or value < found[key][0]:
            found[key] = (value, corner, text.group(2), text.group(3))
    modes = sorted({mode for mode, _ in found})
    for mode in modes:
        for kind in ("setup", "hold"):
            if (mode, kind) not in found:
                raise SystemExit(f"worst-paths: FAIL {path}: mode {mode} has no {kind} item")
    return report.get("name", path), modes, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    for path in args.reports:
        name, modes, found = worst(path)
        for mode in modes:
            for kind in ("setup", "hold"):
                value, corner, start, end = found[(mode, kind)]
                print(f"worst-paths: {name} {mode} {kind} {value:+.3f} ns at {corner}: {start} to {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
