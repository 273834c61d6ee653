#!/usr/bin/env python3
"""Netlist copy with one scan flop bypassed"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chains import Design  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # find a flop in the middle of the chain between plain nets
    design = Design(args.def_file)
    flops, _, _, arrived = design.trace(args.chain, {})
    if not arrived:
        sys.exit(f"break_link: chain {args.chain} is already broken")
    members = design.members
    plain = re.compile(r"\w+$")
    for index in range(len(members) // 2, len(members) - 1):
        bypassed, before = members[index]
        following, after = members[index + 1]
        if plain.match(before) and plain.match(after):
            break
    else:
        sys.exit("break_link: no link on plain nets")

    # feed the following flop from the net ahead of the bypassed one
    text = Path(args.netlist).read_text()
    instance = re.compile(r"(\bsg13g2_sdf\w+\s+\\?" + re.escape(following) + r"\s*\([^;]*?\.SCD\()" + re.escape(after) + r"\)")
    text, count = instance.subn(lambda match: match.group(1) + before + ")", text)
    if count != 1:
        sys.exit(f"break_link: {following} not found once in {args.netlist}")
    Path(args.output).write_text(text)
    print(f"break_link: chain {args.chain} bypasses flop {index + 1} of {flops} ({bypassed}), "
          f"so it is one flop short")


if __name__ == "__main__":
    main()
