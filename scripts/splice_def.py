#!/usr/bin/env python3
"""DEF splice of a metal-only change"""

import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")


def fail(text):
    print(f"splice: FAIL: {text}")
    sys.exit(1)


class Def:
    """A DEF as its lines, with the entries of its NETS and VIAS sections"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().splitlines(keepends=True)
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        self.sections = self.find_sections()
        if "NETS" not in self.sections:
            fail(f"{path} has no NETS section")
        self.nets = self.read_entries("NETS")
        self.vias = self.read_entries("VIAS") if "VIAS" in self.sections else {}
        print(f"splice: {path}: {len(self.nets)} nets, {len(self.vias)} via definitions")

    def find_sections(self):
        """First and last line of each counted section"""
        sections = {}
        open_section = None
        for number, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\s*$", line)
            if match and open_section is None:
                open_section = match.group(1)
                start = number
            elif open_section is not None and line.strip() == f"END {open_section}":
                sections[open_section] = (start, number)
                open_section = None
        if open_section is not None:
            fail(f"{self.path}: section {open_section} has no end")
        return sections

    def read_entries(self, name):
        """Entries of a section by name, each the text of its lines, in the file's order"""
        start, end = self.sections[name]
        count = int(self.lines[start].split()[1])
        entries = {}
        current = None
        for number in range(start + 1, end):
            line = self.lines[number]
            if current is None:
                match = re.match(r"^\s*- (\S+)", line)
                if not match:
                    fail(f"{self.path}:{number + 1}: unparsed line in {name}: {line.strip()[:80]}")
                current = match.group(1)
                if current in entries:
                    fail(f"{self.path}: {name} holds {current} twice")
                entries[current] = ""
            entries[current] += line
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            fail(f"{self.path}: entry {current} of {name} has no end")
        if len(entries) != count:
            fail(f"{self.path}: {name} announces {count} entries and holds {len(entries)}")
        return entries

    def text_outside(self, names):
        """The file's text with the named sections left out"""
        kept = []
        skipped = sorted(self.sections[name] for name in names if name in self.sections)
        number = 0
        for start, end in skipped:
            kept.extend(self.lines[number:start])
            number = end + 1
        kept.extend(self.lines[number:])
        return "".join(kept)


def net_parts(name, text):
    """Connections, other attributes and wiring of a NETS entry, each as a list of tokens"""
    tokens = text.replace(";", " ; ").split()
    if tokens[:2] != ["-", name] or tokens[-1] != ";":
        fail(f"net {name}: unparsed entry")
    body = tokens[2:-1]
    depth = 0
    first_item = len(body)
    for number, token in enumerate(body):
        depth += {"(": 1, ")": -1}.get(token, 0)
        if token == "+" and depth == 0:
            first_item = number
            break
    connections = body[:first_item]
    attributes = []
    wiring = []
    item = None
    for token in body[first_item:]:
        if token == "+":
            item = []
            continue
        if item is not None and not item:
            item = wiring if token in WIRING else attributes
            item.append("+")
        item.append(token)
    return connections, attributes, wiring


def pins_of(connections, name):
    """Pins of a net as a sorted list of (instance, pin) pairs"""
    text = " ".join(connections)
    pairs = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", text)
    if len(pairs) != text.count("("):
        fail(f"net {name}: unparsed connections: {text[:80]}")
    return sorted(pairs)


def via_names(wiring, name):
    """Names of the vias that a net's wiring places"""
    names = set()
    tokens = iter(wiring)
    for token in tokens:
        if token in ("+", "NEW"):
            if token == "+":
                next(tokens)
            next(tokens)
        elif token == "(":
            for token in tokens:
                if token == ")":
                    break
                if not (NUMBER.match(token) or token == "*"):
                    fail(f"net {name}: unparsed point in its wiring: {token}")
        elif token == "RECT":
            values = [next(tokens) for _ in range(6)]
            if values[0] != "(" or values[5] != ")":
                fail(f"net {name}: unparsed patch in its wiring")
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            next(tokens)
        elif token in ("TAPER", "VIRTUAL") or token in ORIENTATIONS:
            continue
        else:
            names.add(token)
    return names


def read_touched(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    touched = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            fail(f"{path}:{number}: not one net name: {line}")
        if name in touched:
            fail(f"{path}:{number}: {name} is listed twice")
        touched.append(name)
    if not touched:
        fail(f"{path} lists no net")
    return touched


def compare_nets(before, after, touched):
    """Touched nets that differ between two DEFs; fails on any other net that differs or is in one alone"""
    untouched = [name for name in before.nets if name not in touched]
    faults = [f"{name} is not in {after.path}" for name in untouched if name not in after.nets]
    faults += [f"{name} differs" for name in untouched if name in after.nets and before.nets[name] != after.nets[name]]
    faults += [f"{name} is new" for name in after.nets if name not in before.nets and name not in touched]
    same = sum(1 for name in untouched if before.nets[name] == after.nets.get(name))
    clock_nets = [name for name in untouched if "+ USE CLOCK" in before.nets[name]]
    clock_same = sum(1 for name in clock_nets if before.nets[name] == after.nets.get(name))
    print(f"splice: {same} of {len(untouched)} untouched nets byte-identical in {after.path},"
          f" {clock_same} of {len(clock_nets)} clock nets")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} untouched nets differ between {before.path} and {after.path}")
    return [name for name in touched if name in before.nets and before.nets[name] != after.nets.get(name)]


def check_patch(original, patched, touched):
    """Every net whose pins the patch changed must be in the touched list"""
    unlisted = []
    for name, text in patched.nets.items():
        if name in touched:
            continue
        if name not in original.nets:
            unlisted.append(f"{name} is new")
        elif pins_of(net_parts(name, text)[0], name) != pins_of(net_parts(name, original.nets[name])[0], name):
            unlisted.append(f"{name} has other pins")
    for fault in unlisted[:20]:
        print(f"  {fault} and is not touched")
    if unlisted:
        fail(f"{len(unlisted)} nets that the patch changed are not in the touched list")
    print(f"splice: every net that the patch changed against {original.path} is touched")


def splice(args):
    touched = read_touched(args.touched)
    patched = Def(args.patched)
    routed = Def(args.routed)
    if args.original:
        check_patch(Def(args.original), patched, set(touched))

    # Hold the scratch layout to the patched one outside the wiring: cells, pins, rows and the rest
    wiring_sections = ["VIAS", "SPECIALNETS", "NETS"]
    if patched.text_outside(wiring_sections) != routed.text_outside(wiring_sections):
        fail(f"{args.patched} and {args.routed} differ outside their vias and nets")

    # Take the touched nets from the scratch layout. Its other nets are special, so that their entries
    # here carry only their pins.
    faults = []
    for name in touched:
        if name not in patched.nets:
            faults.append(f"{name} is not in {args.patched}")
        if name not in routed.nets:
            faults.append(f"{name} is not in the nets of {args.routed}")
    for name, text in routed.nets.items():
        if name not in touched and net_parts(name, text)[2]:
            faults.append(f"{name} is routed in {args.routed} but not touched")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the touched nets")

    # Same pins and attributes, and wiring on every touched net
    new_vias = {}
    for name in touched:
        connections, attributes, wiring = net_parts(name, routed.nets[name])
        old_connections, old_attributes, _ = net_parts(name, patched.nets[name])
        if pins_of(connections, name) != pins_of(old_connections, name):
            fail(f"net {name} has other pins in {args.routed} than in {args.patched}")
        if attributes != old_attributes:
            fail(f"net {name} has other attributes in {args.routed}: {' '.join(attributes)[:80]}")
        if not wiring and len(pins_of(connections, name)) > 1:
            fail(f"net {name} has no wiring in {args.routed}")

        # A via that the router defined in the block must be defined alike in the spliced DEF
        for via in via_names(wiring, name):
            if via not in routed.vias:
                continue
            if via in patched.vias:
                if patched.vias[via] != routed.vias[via]:
                    fail(f"via {via} is defined otherwise in {args.routed} than in {args.patched}")
            else:
                new_vias[via] = routed.vias[via]

    # Take the spacing rule, under which the touched nets were routed, off their wiring. It has the
    # layers' own widths, so the wires keep their shapes.
    entries = {}
    for name in touched:
        entries[name], count = re.subn(r"TAPERRULE \S+\s+", "", routed.nets[name])
        if count:
            print(f"splice: {name}: took the spacing rule off {count} segments")

    # Write the patched DEF with the touched nets' entries replaced
    start, end = patched.sections["NETS"]
    spliced = patched.lines[:start]
    if new_vias:
        if "VIAS" not in patched.sections:
            fail(f"{args.patched} has no VIAS section for the {len(new_vias)} vias that the router defined")
        via_start, via_end = patched.sections["VIAS"]
        spliced[via_start] = f"VIAS {len(patched.vias) + len(new_vias)} ;\n"
        spliced[via_end:via_end] = list(new_vias.values())
        print(f"splice: added via definitions {', '.join(sorted(new_vias))}")
    spliced.append(patched.lines[start])
    for name, text in patched.nets.items():
        spliced.append(entries.get(name, text))
    spliced.extend(patched.lines[end:])
    with open(args.out, "w") as handle:
        handle.writelines(spliced)
    print(f"splice: wrote {args.out} with {len(touched)} nets routed again")

    # Read the result back and compare it with the patched DEF
    result = Def(args.out)
    if result.text_outside(["NETS", "VIAS"]) != patched.text_outside(["NETS", "VIAS"]):
        fail(f"{args.out} differs from {args.patched} outside its nets and vias")
    changed = compare_nets(patched, result, set(touched))
    for name in touched:
        if result.nets[name] != entries[name]:
            fail(f"net {name} in {args.out} is not the routed one")
    print(f"splice: {len(changed)} of {len(touched)} touched nets have new wiring")


def compare(args):
    touched = set(read_touched(args.touched))
    before = Def(args.before)
    after = Def(args.after)
    if before.text_outside(["NETS", "VIAS"]) != after.text_outside(["NETS", "VIAS"]):
        fail(f"{args.before} and {args.after} differ outside their nets and vias")
    compare_nets(before, after, touched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice", help="splice the routed touched nets into the patched DEF")
    splicing.add_argument("--patched", required=True, help="DEF with the patched netlist")
    splicing.add_argument("--routed", required=True, help="DEF of the scratch layout with the touched nets routed")
    splicing.add_argument("--touched", required=True, help="touched nets, one name a line")
    splicing.add_argument("--out", required=True, help="spliced DEF")
    splicing.add_argument("--original", help="DEF before the patch, to check that every changed net is touched")
    comparing = commands.add_parser("compare", help="compare two DEFs net by net")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("--touched", required=True, help="nets that may differ, one name a line")
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
