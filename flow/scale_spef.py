#!/usr/bin/env python3
"""Scale the capacitance of a SPEF file"""

import argparse
import sys


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args(argv)

    # Scale each net's total and every ground and coupling capacitance.
    section = None
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET") else section
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)
    if not nets:
        sys.exit(f"scale_spef: no nets in {args.spef}")
    print(f"scale_spef: {nets} nets of {args.spef} at {args.factor} times their capacitance")


if __name__ == "__main__":
    main(sys.argv[1:])
