#!/usr/bin/env python3
# Mutant probe comparison

import argparse
import re
import sys
from pathlib import Path

SAMPLE = re.compile(r"^probe: (port tdo|port|register|near \d+|far \d+) (\d+) ([0-9a-fA-FxXzZ]+)$")
FILL = re.compile(r"^probe: most words in the pixel FIFOs, seen from the write side: left (\d+), right (\d+)$")


# samples by group, the bench verdict and the FIFO fill of one run
def read_log(path):
    samples = {}
    passed = False
    fill = None
    if not path.exists():
        return None
    for line in path.read_text(errors="replace").splitlines():
        match = SAMPLE.match(line)
        if match:
            samples.setdefault(match.group(1), []).append((int(match.group(2)), match.group(3).lower()))
        elif line == "BENCH PASS":
            passed = True
        elif FILL.match(line):
            fill = tuple(int(x) for x in FILL.match(line).groups())
    if fill is None:
        return None
    return {"samples": samples, "passed": passed, "fill": fill}


# samples present in one trace and not the other
def differing(first, second):
    return len(set(first) ^ set(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--mutants", nargs="+", type=int, required=True)
    parser.add_argument("--bench-may-fail", action="store_true")
    args = parser.parse_args()

    problems = 0
    for mutant in args.mutants:
        runs_changed = 0
        runs_far = 0
        samples_total = 0
        for run in args.runs:
            base = read_log(args.folder / run / "0" / "log.txt")
            changed = read_log(args.folder / run / str(mutant) / "log.txt")
            if base is None or changed is None:
                print(f"mutant-probe: mutant {mutant} in {run}: a run did not end, see {args.folder / run}")
                problems += 1
                continue
            if not args.bench_may_fail and not (base["passed"] and changed["passed"]):
                print(f"mutant-probe: mutant {mutant} in {run}: the bench failed")
                problems += 1

            # compare the visible groups, and count the changed nodes
            visible = 0
            for group in ("port", "port tdo", "register"):
                visible += differing(base["samples"].get(group, []), changed["samples"].get(group, []))
                samples_total += len(base["samples"].get(group, []))
            near = differing(base["samples"].get(f"near {mutant}", []), changed["samples"].get(f"near {mutant}", []))
            far = differing(base["samples"].get(f"far {mutant}", []), changed["samples"].get(f"far {mutant}", []))
            runs_changed += near > 0
            runs_far += far > 0
            print(f"mutant-probe: mutant {mutant} in {run}: near nodes differ in {near} samples, far nodes in {far}, "
                  f"ports and registers in {visible}; most words in the FIFOs {changed['fill'][0]} left, "
                  f"{changed['fill'][1]} right")
            if visible:
                problems += 1

        print(f"mutant-probe: mutant {mutant}: near nodes changed in {runs_changed} of {len(args.runs)} runs, "
              f"far nodes in {runs_far}, {samples_total} port and register samples compared")

    if problems:
        print(f"mutant-probe: FAIL, {problems} runs show a mutant at the ports or did not complete")
        return 1
    print("mutant-probe: PASS, no mutant reaches a port or a readable register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
