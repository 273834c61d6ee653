#!/usr/bin/env python3
"""Chain length changes between two traces"""

import argparse
import re
import sys


def lengths(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\+scan_length_(\d+)=(\d+)$", line.strip())
            if match:
                found[int(match.group(1))] = int(match.group(2))
    if not found:
        sys.exit(f"chain-moves: FAIL, {path} holds no chain length")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="plusargs file of the base")
    parser.add_argument("after", help="plusargs file of the patched layout")
    parser.add_argument("--expect", action="append", default=[], metavar="CHAIN:DELTA",
                        help="a chain and its change, such as 14:+1; 'any' for one chain not named otherwise")
    args = parser.parse_args()

    before = lengths(args.before)
    after = lengths(args.after)
    if sorted(before) != sorted(after):
        sys.exit(f"chain-moves: FAIL, the traces hold chains {sorted(before)} and {sorted(after)}")
    changes = {chain: after[chain] - before[chain] for chain in before if after[chain] != before[chain]}
    for chain, delta in sorted(changes.items()):
        print(f"chain-moves: chain {chain} goes from {before[chain]} to {after[chain]} flops ({delta:+d})")

    # Named chains first, then each 'any' takes one chain that is left.
    failures = []
    left = dict(changes)
    for item in args.expect:
        chain, _, delta = item.partition(":")
        if chain == "any":
            continue
        got = left.pop(int(chain), 0)
        if got != int(delta):
            failures.append(f"chain {chain} changed by {got:+d}, expected {int(delta):+d}")
    for item in args.expect:
        chain, _, delta = item.partition(":")
        if chain != "any":
            continue
        match = [number for number, got in left.items() if got == int(delta)]
        if not match:
            failures.append(f"no other chain changed by {int(delta):+d}")
            continue
        left.pop(match[0])
    for chain, got in sorted(left.items()):
        failures.append(f"chain {chain} changed by {got:+d}, which was not expected")
    for failure in failures:
        print(f"chain-moves: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("chain-moves: PASS")


if __name__ == "__main__":
    main()
