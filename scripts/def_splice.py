#!/usr/bin/env python3
# Splice rerouted nets into a DEF
import argparse
import collections
import os
import re
import sys

WIRING = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")
INDENT = "      "


def say(message):
    print(f"def-splice: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


class Layout:
    """A DEF file cut into the text before its NETS section, the net entries and the text after."""

    def __init__(self, path):
        self.path = path
        with open(path, newline="") as handle:
            lines = handle.readlines()
        starts = [number for number, line in enumerate(lines) if line.startswith("NETS ")]
        ends = [number for number, line in enumerate(lines) if line.rstrip("\r\n") == "END NETS"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            fail(f"{path} has no single NETS section")
        start, end = starts[0], ends[0]
        self.before = lines[:start]
        self.count_line = lines[start]
        self.after = lines[end:]
        self.after_start = end
        match = re.fullmatch(r"NETS (\d+) ;", self.count_line.rstrip("\r\n"))
        if not match:
            fail(f"{path}:{start + 1}: unreadable line {self.count_line.rstrip()!r}")

        # Cut the entries: a header with the connections, then the wiring
        self.entries = {}
        entry = None
        for number in range(start + 1, end):
            line = lines[number]
            body = line.rstrip("\r\n")
            where = f"{path}:{number + 1}"
            if entry is None:
                if not body.startswith("    - "):
                    fail(f"{where}: line outside a net entry: {body[:80]!r}")
                name = body.split()[1]
                if name in self.entries:
                    fail(f"{where}: net {name} is given twice")
                entry = ([line], [])
                self.entries[name] = entry
            elif body.startswith(INDENT) and (body[len(INDENT):].startswith(WIRING)
                                               or (entry[1] and body[len(INDENT):].startswith("NEW "))):
                entry[1].append(line)
            elif body.startswith(INDENT) and not entry[1] and body[len(INDENT):].startswith(("( ", "+ ")):
                entry[0].append(line)
            else:
                fail(f"{where}: unreadable line in a net entry: {body[:80]!r}")
            if body.rstrip().endswith(";"):
                entry = None
        if entry is not None:
            fail(f"{path}: the last net entry has no closing semicolon")
        if int(match.group(1)) != len(self.entries):
            fail(f"{path} declares {match.group(1)} nets and holds {len(self.entries)}")

    def write(self, path):
        with open(path, "w", newline="") as handle:
            handle.writelines(self.before)
            handle.write(self.count_line)
            for header, wiring in self.entries.values():
                handle.writelines(header)
                handle.writelines(wiring)
            handle.writelines(self.after)


def read_names(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) > 1:
                fail(f"{path}:{number}: more than one name on a line")
            names.append(fields[0])
    if not names:
        fail(f"{path} names no net")
    repeated = [name for name, count in collections.Counter(names).items() if count > 1]
    if repeated:
        fail(f"{path} names {', '.join(repeated)} more than once")
    return names


def connectivity(header):
    """Pins of a net entry as a multiset, and its other properties in order."""
    tokens = "".join(header).split()[2:]
    if tokens and tokens[-1] == ";":
        tokens.pop()
    pins = collections.Counter()
    properties = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "(":
            close = tokens.index(")", position)
            pins[tuple(tokens[position + 1:close])] += 1
            position = close + 1
        else:
            properties.append(tokens[position])
            position += 1
    return pins, properties


def pin_count(header):
    return sum(connectivity(header)[0].values())


def open_header(header, name):
    """The header of an unrouted entry without its closing semicolon, ready for wiring."""
    last = header[-1]
    body = last.rstrip("\r\n")
    if not body.endswith(" ;"):
        fail(f"net {name} has no closing semicolon on its header")
    return header[:-1] + [body[:-2] + last[len(body):]]


def unroute(layout, names):
    for name in names:
        if name not in layout.entries:
            fail(f"net {name} is not in {layout.path}")
        header, wiring = layout.entries[name]
        if not wiring:
            fail(f"net {name} has no wiring in {layout.path}")
        body = header[-1].rstrip("\r\n")
        layout.entries[name] = (header[:-1] + [body + " ;" + header[-1][len(body):]], [])


def splice(patched, routed, names):
    taken = 0
    for name in names:
        if name not in patched.entries:
            fail(f"net {name} is not in the patched DEF {patched.path}")
        header, wiring = patched.entries[name]
        if wiring:
            fail(f"net {name} still has wiring in the patched DEF {patched.path}")
        if name not in routed.entries:
            fail(f"net {name} is not in the routed DEF {routed.path}")
        routed_header, routed_wiring = routed.entries[name]
        if connectivity(routed_header) != connectivity(header):
            fail(f"net {name} connects otherwise in {routed.path} than in {patched.path}")
        if routed_wiring:
            patched.entries[name] = (open_header(header, name), routed_wiring)
            taken += 1
        elif pin_count(header) > 1:
            fail(f"net {name} was left unrouted in {routed.path}")
    return taken


def leading_comments(lines):
    count = 0
    while count < len(lines) and lines[count].startswith("#"):
        count += 1
    return count


def first_difference(left, right):
    for number, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return number
    return min(len(left), len(right))


def compare(base, spliced, names):
    """Fail unless the spliced DEF differs from the base in the wiring of exactly the listed nets."""
    for part, offset in (("before", 0), ("after", base.after_start)):
        left, right = getattr(base, part), getattr(spliced, part)
        if left != right:
            number = first_difference(left, right)
            text = left[number].rstrip() if number < len(left) else "the end of the file"
            fail(f"text {part} NETS differs from the base at its line {offset + number + 1}: {text[:80]!r}")

    # Keep every net of the base, in its order
    removed = [name for name in base.entries if name not in spliced.entries]
    if removed:
        fail(f"{len(removed)} nets of the base are gone, first {removed[0]}")
    kept = [name for name in spliced.entries if name in base.entries]
    if kept != list(base.entries):
        number = first_difference(kept, list(base.entries))
        fail(f"the nets are in another order than in the base from {kept[number]} on")

    listed = set(names)
    added = [name for name in spliced.entries if name not in base.entries]
    stray = [name for name in added if name not in listed]
    if stray:
        fail(f"{len(stray)} unlisted nets are new, first {stray[0]}")
    reconnected = [name for name in spliced.entries
                   if name in base.entries and name not in listed
                   and spliced.entries[name][0] != base.entries[name][0]]
    if reconnected:
        fail(f"{len(reconnected)} unlisted nets connect otherwise than in the base, first {reconnected[0]}")
    missing = [name for name in names if name not in spliced.entries]
    if missing:
        fail(f"{len(missing)} listed nets are not in the spliced DEF, first {missing[0]}")
    unrouted = [name for name in names if not spliced.entries[name][1] and pin_count(spliced.entries[name][0]) > 1]
    if unrouted:
        fail(f"{len(unrouted)} listed nets have no wiring, first {unrouted[0]}")

    # Compare the wiring net by net
    rerouted = [name for name, (header, wiring) in spliced.entries.items()
                if wiring != base.entries.get(name, (None, []))[1]]
    say(f"{len(rerouted)} nets rerouted")
    for name in rerouted:
        notes = [] if name in listed else ["not listed"]
        if not spliced.entries[name][1]:
            notes.append("now without wiring")
        say(f"  {', '.join([name] + notes)}")
    extra = [name for name in rerouted if name not in listed]
    if extra:
        fail(f"{len(extra)} unlisted nets have other wiring than in the base, first {extra[0]}")
    same = [name for name in names if name not in rerouted and spliced.entries[name][1]]
    if same:
        fail(f"{len(same)} listed nets keep the base's wiring, first {same[0]}")
    bare = [name for name in names if name not in rerouted and not spliced.entries[name][1]]
    if bare:
        say(f"{len(bare)} listed nets of one pin need no wiring: {' '.join(bare)}")
    say(f"all other text is as in the base {base.path}")


def main():
    parser = argparse.ArgumentParser(description="Puts routed nets from a scratch DEF into a patched DEF and "
                                     "checks the result against the base DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="write the spliced DEF and check it against the base")
    command.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    command.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    command.add_argument("--nets", required=True, help="changed nets, one a line, as the DEF writes them")
    command.add_argument("--base", required=True, help="DEF before the change")
    command.add_argument("--output", required=True, help="spliced DEF")
    command = commands.add_parser("check", help="check a spliced DEF against the base")
    command.add_argument("--spliced", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--base", required=True)
    command = commands.add_parser("unroute", help="write a DEF with the wiring of the listed nets removed")
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = read_names(arguments.nets)
    say(f"{len(names)} nets listed in {arguments.nets}")
    if arguments.command == "unroute":
        layout = Layout(arguments.layout)
        unroute(layout, names)
        layout.write(arguments.output)
        say(f"wrote {arguments.output} with {len(names)} nets unrouted")
        return

    base = Layout(arguments.base)
    if arguments.command == "check":
        compare(base, Layout(arguments.spliced), names)
        return

    # Splice, and write the result only once it passes
    patched = Layout(arguments.patched)
    taken = splice(patched, Layout(arguments.routed), names)

    # The tool's comment lines at the top name the run that wrote the DEF: keep the base's.
    kept = leading_comments(base.before)
    patched.before = base.before[:kept] + patched.before[leading_comments(patched.before):]
    say(f"kept the base's {kept} comment lines at the top")
    say(f"took the wiring of {taken} nets from {arguments.routed}")
    compare(base, patched, names)
    partial = arguments.output + ".part"
    patched.write(partial)
    os.replace(partial, arguments.output)
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
