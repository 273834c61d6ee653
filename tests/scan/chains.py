#!/usr/bin/env python3
"""Scan chain lengths of a placed DEF"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq_\w+")
# logic that a scan select built of gates may hold, with the inversion from each input;
# an XOR passes the chain where its other input is low in shift
SELECT_CELLS = {
    re.compile(r"sg13g2_xor2_\w+"): ("X", False),
    re.compile(r"sg13g2_a21oi_\w+"): ("Y", True),
    re.compile(r"sg13g2_nand2_\w+"): ("Y", True),
    re.compile(r"sg13g2_nor2_\w+"): ("Y", True),
    re.compile(r"sg13g2_inv_\w+"): ("Y", True),
    re.compile(r"sg13g2_buf_\w+"): ("X", False),
}
SELECT_DEPTH = 4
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
        self.pins_of = {}
        for (inst, pin), net in self.net_of.items():
            self.pins_of.setdefault(inst, {})[pin] = net
        self.scan_enables = {net for net, pins in self.nets.items()
                             if any(pin == "SCE" and SCAN_FLOP.match(self.masters.get(inst, "")) for inst, pin in pins)}

    def select(self, net):
        """Plain flops whose D the net reaches through a scan select of a few gates.

        The first gate that the net enters must also take a scan enable net, so
        that functional logic between two chain flops is never taken for a link.
        """
        found = []
        queue = [(net, False, 0, False)]
        while queue:
            current, inverted, depth, enabled = queue.pop()
            for inst, pin in self.nets.get(current, []):
                master = self.masters.get(inst, "")
                if pin == "D" and PLAIN_FLOP.fullmatch(master) and enabled:
                    found.append((inst, pin, inverted))
                    continue
                if depth == SELECT_DEPTH:
                    continue
                for pattern, (output, inverts) in SELECT_CELLS.items():
                    if not pattern.fullmatch(master):
                        continue
                    following = self.net_of.get((inst, output))
                    if following is None or following == current:
                        continue
                    inputs = {net for net in self.pins_of[inst].values() if net != following}
                    if depth == 0 and not inputs & self.scan_enables:
                        continue
                    queue.append((following, inverted ^ inverts, depth + 1, True))
        return list(dict.fromkeys(found))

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
            if current not in self.scan_enables:
                found.extend(stop for stop in self.select(current) if stop not in found)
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
            if pin in ("SCD", "D"):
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
    selected = 0
    for chain in range(first, last + 1):
        flops, inverted, net, arrived = design.trace(chain, blocks)
        on_chains += sum(1 for inst, _ in design.members if SCAN_FLOP.match(design.masters[inst]))
        selected += sum(1 for inst, _ in design.members if PLAIN_FLOP.fullmatch(design.masters[inst]))
        spares = sum(1 for inst, _ in design.members if inst.startswith("spare_"))
        if arrived:
            print(f"chains: chain {chain} has {flops} flops{', inverted' if inverted else ''}, {spares} of them spares")
        else:
            broken += 1
            print(f"chains: chain {chain} has {flops} flops up to net {net}, which does not reach scan_out[{chain}]")
        lines.append(f"+scan_length_{chain}={flops}")
        lines.append(f"+scan_invert_{chain}={int(inverted)}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    # A scan flop whose scan enable is tied low, such as a spare taken into the TAP, stays off the chains.
    tied = {net for net, pins in design.nets.items()
            if any(pin == "L_LO" and design.masters.get(inst, "").startswith("sg13g2_tielo") for inst, pin in pins)}
    unscanned = sum(1 for inst, master in design.masters.items()
                    if SCAN_FLOP.match(master) and design.pins_of.get(inst, {}).get("SCE") in tied)
    scan_flops = sum(1 for master in design.masters.values() if SCAN_FLOP.match(master)) - unscanned
    print(f"chains: {on_chains} of the level's {scan_flops} scan flops are on its chains")
    if unscanned:
        print(f"chains: {unscanned} scan flops have their scan enable tied low and stay off the chains")
    if selected:
        print(f"chains: {selected} plain flops join them through a scan select of gates")
    print(f"chains: {last - first + 1 - broken} of {last - first + 1} chains reach their scan_out")
    # Every scan flop, the spares included, must be on one of the chains.
    if on_chains != scan_flops:
        print(f"chains: FAIL, {scan_flops - on_chains} of the level's scan flops are on none of chains {first} to {last}")
        sys.exit(1)


if __name__ == "__main__":
    main()
