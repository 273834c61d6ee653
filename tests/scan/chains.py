#!/usr/bin/env python3
"""Scan chain lengths of a placed DEF"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
# single-input cells that a chain may pass through, with their inversion
PASS_CELLS = {
    re.compile(r"sg13g2_(buf|dlygate\w*|dly)\w*"): ("A", "X", False),
    re.compile(r"sg13g2_inv_\w+"): ("A", "Y", True),
}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the masters of the components and the pins of every net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            words = text.split()
            if section == "COMPONENTS":
                masters[unescape(words[1])] = words[2]
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                nets[unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in pins]
    return masters, nets


class Design:
    def __init__(self, path):
        self.masters, self.nets = read_def(path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.members = []

    def stops(self, net, blocks):
        """Scan inputs, block scan inputs and ports behind a net, through buffers and inverters."""
        found = []
        queue = [(net, False)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                master = self.masters.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, pin, inverted))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append((inst, pin, inverted))
                else:
                    for pattern, (source, output, inverts) in PASS_CELLS.items():
                        if pattern.fullmatch(master) and pin == source:
                            following = self.net_of.get((inst, output))
                            if following is not None:
                                queue.append((following, inverted ^ inverts))
        return found

    def trace(self, chain, blocks):
        """Follow scan_in[chain] towards scan_out[chain].

        Returns the flops passed, the inversion, the last net reached and whether that is the port.
        """
        net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
        self.members = []
        flops = 0
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            stops = [stop for stop in self.stops(net, blocks) if stop[0] != "PIN" or stop[1] == f"scan_out[{chain}]"]
            ends = [stop for stop in stops if stop[0] == "PIN"]
            links = [stop for stop in stops if stop[0] != "PIN"]
            if ends and flops:
                return flops, inverted ^ ends[0][2], net, True
            if len(links) != 1:
                return flops, inverted, net, False
            inst, pin, inverts = links[0]
            inverted ^= inverts
            master = self.masters[inst]
            if pin == "SCD":
                flops += 1
                self.members.append((inst, net))
                net = self.net_of.get((inst, "Q"))
            else:
                index = int(pin[len("scan_in["):-1])
                count, block_inverts = blocks[master][index]
                flops += count
                inverted ^= block_inverts
                net = self.net_of.get((inst, f"scan_out[{index}]"))
        return flops, inverted, net, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="first:last")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF:CHAINS",
                        help="a hardened block whose own chains the top's chains pass through")
    parser.add_argument("--plusargs", help="write +scan_length_N=L lines here")
    args = parser.parse_args()

    # trace the blocks first, their chains counted from 0
    blocks = {}
    for spec in args.block:
        master, rest = spec.split("=", 1)
        path, count = rest.rsplit(":", 1)
        block = Design(path)
        blocks[master] = {}
        for chain in range(int(count)):
            flops, inverted, _, arrived = block.trace(chain, {})
            if not arrived:
                sys.exit(f"chains: {master} chain {chain} does not reach its scan_out")
            blocks[master][chain] = (flops, inverted)

    # trace the level's chains
    design = Design(args.def_file)
    first, last = (int(word) for word in args.chains.split(":"))
    lines = []
    broken = 0
    on_chains = 0
    for chain in range(first, last + 1):
        flops, inverted, net, arrived = design.trace(chain, blocks)
        on_chains += len(design.members)
        if arrived:
            print(f"chains: chain {chain} has {flops} flops{', inverted' if inverted else ''}")
        else:
            broken += 1
            print(f"chains: chain {chain} has {flops} flops up to net {net}, which does not reach scan_out[{chain}]")
        lines.append(f"+scan_length_{chain}={flops}")
        lines.append(f"+scan_invert_{chain}={int(inverted)}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    scan_flops = sum(1 for master in design.masters.values() if SCAN_FLOP.match(master))
    print(f"chains: {on_chains} of the level's {scan_flops} scan flops are on its chains")
    print(f"chains: {last - first + 1 - broken} of {last - first + 1} chains reach their scan_out")


if __name__ == "__main__":
    main()
