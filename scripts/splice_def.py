#!/usr/bin/env python3
"""DEF splice of a metal-only change"""

import argparse
import re
import sys
import time

import metal_wiring

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")
# side of the cells that the clock rule's spacing is looked up in, in database units
GRID_CELL = 2000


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
    if args.kept:
        splice_kept(args)
        return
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


# Old wiring kept: each touched net loses only the wiring that led to its lost pins


def read_plan(path):
    """Route of each touched net (whole, branch or hold), with the anchor and the pins of a branch or
    why an existing net is routed whole"""
    plan = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 2 or words[1] not in ("whole", "branch", "hold"):
            fail(f"{path}:{number}: unparsed plan line: {line[:80]}")
        plan[words[0]] = (words[1], words[2:])
    return plan


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def microns(value, design):
    return f"{value / design.units:.3f}"


def pin_changes(name, original, patched):
    """Pins that a touched net lost and gained, or None for a new net"""
    new_pins = set(pins_of(net_parts(name, patched.nets[name])[0], name))
    if name not in original.nets:
        return None, new_pins
    old_pins = set(pins_of(net_parts(name, original.nets[name])[0], name))
    return (old_pins - new_pins, new_pins - old_pins), new_pins


def clock_rule_wires(patched, design, layers):
    """Wiring of each net with a non-default rule on the layers of the change, with the rule's spacing;
    tapers at the pins are left out, since the rule does not hold there"""
    wires = []
    nets = 0
    for name, text in patched.nets.items():
        if "NONDEFAULTRULE" not in text.split():
            continue
        net = metal_wiring.Net(name, text, design)
        if net.rule not in design.rules:
            fail(f"net {name}: rule {net.rule} is not in {patched.path}")
        rule = design.rules[net.rule]
        nets += 1
        for element in net.elements:
            if element.path.taper:
                continue
            width = rule[element.layer][0] if element.kind == "segment" else None
            for layer, box in metal_wiring.element_boxes(element, design, width):
                if layer in layers:
                    wires.append((layer, tuple(round(value) for value in box), rule[layer][1], name))
    return wires, nets


def change_layers(text, library):
    bottom, top = text.split("-")
    try:
        return library.routing_layers[library.layer_index(bottom):library.layer_index(top) + 1]
    except ValueError:
        fail(f"layers {text} are not routing layers of the LEF files")


def prune(args):
    start = time.time()
    touched = read_touched(args.touched)
    try:
        library = metal_wiring.Library(args.lef)
    except metal_wiring.WiringError as error:
        fail(str(error))
    original = Def(args.original)
    patched = Def(args.patched)
    check_patch(original, patched, set(touched))
    try:
        design = metal_wiring.Design(patched, library)
    except metal_wiring.WiringError as error:
        fail(str(error))
    layers = change_layers(args.layers, library)
    print(f"splice: {len(library.routing_layers)} routing layers, {len(library.macros)} masters read;"
          f" new wiring on {' '.join(layers)}")

    # List the clock rule wires, which the new wiring keeps the rule's spacing from
    try:
        wires, rule_nets = clock_rule_wires(patched, design, layers)
    except metal_wiring.WiringError as error:
        fail(str(error))
    by_layer = {layer: sum(1 for wire in wires if wire[0] == layer) for layer in layers}
    print(f"splice: {len(wires)} shapes of the rule wiring of {rule_nets} nets"
          f" ({', '.join(f'{layer} {count}' for layer, count in by_layer.items())})")

    entries = {}
    plan = []
    faults = []
    for name in touched:
        if name not in patched.nets:
            fail(f"{name} is not in {args.patched}")
        changes, new_pins = pin_changes(name, original, patched)
        try:
            net = metal_wiring.Net(name, patched.nets[name], design)
        except metal_wiring.WiringError as error:
            fail(str(error))
        if changes is None:
            if net.paths:
                faults.append(f"new net {name} has wiring in {args.patched}")
            mode = "whole" if len(new_pins) > 1 else "hold"
            plan.append((name, mode, [], []))
            print(f"splice: {name}: new net of {len(new_pins)} pins, {mode}")
            continue
        lost, gained = changes
        if patched.nets[name].split("+", 1)[1:] != original.nets[name].split("+", 1)[1:]:
            faults.append(f"{name}: its wiring in {args.patched} is not that of {args.original}")
            continue
        try:
            named = args.whole_nets and re.fullmatch(args.whole_nets, name) and lost and not gained
            kept_lines, removed, notes, whole = prune_net(
                net, design, lost, new_pins - gained, layers, gained,
                whole_reason=f"its name matches {args.whole_nets}" if named else None)
            entries[name] = net.text(kept_lines)
            anchor = []
            if kept_lines and gained:
                mode = "branch"
                kept_net = metal_wiring.Net(name, entries[name], design)
                anchor = branch_anchor(kept_net, design, layers, gained, lost | (new_pins - gained), wires)
            elif kept_lines or len(new_pins) < 2:
                mode = "hold"
            else:
                mode = "whole"
                whole = whole or "no wiring is left between its kept pins"
        except metal_wiring.WiringError as error:
            faults.append(str(error))
            continue
        faults.extend(notes)
        plan.append((name, mode, anchor + ([f"since {whole}"] if whole else []),
                     sorted(gained) if mode == "branch" else []))
        print(f"splice: {name}: lost {len(lost)} pins, gained {len(gained)}, removed {microns(removed, design)} um"
              f" of {microns(sum(element.length() for element in net.elements), design)} um, {mode}"
              + (f", since {whole}" if whole else "")
              + (f", anchor on {anchor[0]} at {microns((anchor[1] + anchor[3]) / 2, design)}"
                 f" {microns((anchor[2] + anchor[4]) / 2, design)}" if anchor else ""))
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in pruning the touched nets")

    # Write the patched DEF with the pruned entries, the plan and the rule wires
    with open(args.plan, "w") as handle:
        for name, mode, anchor, pins in plan:
            handle.write(" ".join([name, mode] + [str(value) for value in anchor] + [pin_name(pin) for pin in pins])
                         + "\n")
    with open(args.rule_wires, "w") as handle:
        for layer, box, spacing, name in wires:
            handle.write(f"{layer} {' '.join(str(value) for value in box)} {spacing} {name}\n")
    start_line, end_line = patched.sections["NETS"]
    lines = patched.lines[:start_line + 1]
    for name, text in patched.nets.items():
        lines.append(entries.get(name, text))
    lines.extend(patched.lines[end_line:])
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"splice: wrote {args.out}, {args.plan} and {args.rule_wires} in {time.time() - start:.0f} s")


def branch_anchor(net, design, layers, gained, old_pins, wires):
    """Anchor of a branch: a piece of a kept wire segment on the change's layers, five widths long,
    nearest to the new pins. A piece only as long as the wire is wide left the router no way in where
    a via had to land inside it, and a patch or a wire's end left the branch tied to no path point.
    The piece keeps off the old pins, where the kept wiring meets them, and twice the rule's spacing
    from every clock rule wire, which leaves the router room to reach it past the blockages; failing
    that, first the clock wires and then the pins are relaxed."""
    centres = []
    for pin in gained:
        boxes = [box for layer, box in design.pin_shapes(*pin) if layer in design.library.routing_layers]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2))
    centre_x = sum(x for x, _ in centres) // len(centres)
    centre_y = sum(y for _, y in centres) // len(centres)
    old_boxes = [box for pin in old_pins for layer, box in design.pin_shapes(*pin)]
    clearance = design.units // 10
    candidates = []
    for element in net.elements:
        if element.kind != "segment" or element.layer not in layers or element.path.taper:
            continue
        (x1, y1), (x2, y2) = element.points
        half = design.default_width(element.layer) // 2
        axis = 1 if x1 == x2 else 0
        low, high = sorted((element.points[0][axis], element.points[1][axis]))
        length = min(10 * half, high - low)
        if length == 0:
            continue
        centre = (centre_x, centre_y)[axis]
        start = min(max(centre - length // 2, low), high - length)
        fixed = element.points[0][1 - axis]
        if axis:
            box = (fixed - half, start, fixed + half, start + length)
        else:
            box = (start, fixed - half, start + length, fixed + half)
        distance = sum(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in centres)
        candidates.append((distance, element.layer, box))
    candidates.sort()

    # A wire kept out to a new pin ends where the branch must join it, or the end is left dead
    ends = REUSED_ENDS.get(net.name, [])
    if ends:
        candidates = []
        for element in net.elements:
            if element.kind != "segment" or element.path.taper:
                continue
            for end, other in (element.points, element.points[::-1]):
                if (element.layer, end) not in ends:
                    continue
                half = design.default_width(element.layer) // 2
                box = (end[0] - half, end[1] - half, end[0] + half, end[1] + half)
                candidates.append((0, element.layer, box))
    for factor, apart in ((2, True), (1, True), (1, False)):
        for distance, layer, box in candidates:
            if any(wire_layer == layer and metal_wiring.gap(box, wire_box) < factor * spacing
                   for wire_layer, wire_box, spacing, _ in wires):
                continue
            if apart and any(metal_wiring.gap(box, old_box) < clearance for old_box in old_boxes):
                continue
            return [layer, *box]
    raise metal_wiring.WiringError(f"net {net.name}: no kept wire segment on {' '.join(layers)} outside the clock"
                                   " rule's spacing can anchor its branch")


# Path points out to which a net's old wiring is kept for its new pins, by net
REUSED_ENDS = {}


def prune_net(net, design, lost, kept, layers, gained=frozenset(), whole_reason=None):
    """Kept wiring lines of an existing net, the length removed, any faults and why the net is routed
    whole, if it is"""
    # A net named for whole routing loses all its wiring, if all of it lies on the change's layers
    if whole_reason:
        routing = design.library.routing_layers
        high = sorted({element.layer for element in net.elements if element.kind != "via"
                       and element.layer not in layers and element.layer != routing[0]})
        faults = [f"net {net.name}: {whole_reason}, and its old wiring on {' '.join(high)} would go"] if high else []
        return [], sum(element.length() for element in net.elements), faults, whole_reason

    graph = metal_wiring.Graph(net, design)
    shapes = {pin: design.pin_shapes(*pin) for pin in lost | kept}
    nodes = {pin: metal_wiring.pin_nodes(graph, shapes[pin]) for pin in shapes}
    faults = []

    # The wiring must reach every old pin through its path points, as one tree
    if net.elements and len(shapes) > 1:
        component = graph.components()
        reached = {component[node] for pin in shapes for node in nodes[pin]}
        unreached = [pin_name(pin) for pin in shapes if not nodes[pin]]
        if unreached or len(reached) != 1:
            raise metal_wiring.WiringError(
                f"net {net.name}: its wiring reaches {', '.join(unreached) or 'every pin'} through no path point"
                f" and joins its pins in {len(reached)} parts, which pruning does not read")
    lost_nodes = set().union(*(nodes[pin] for pin in lost)) if lost else set()
    kept_nodes = set().union(*(nodes[pin] for pin in kept)) if kept else set()
    if lost_nodes & kept_nodes:
        raise metal_wiring.WiringError(f"net {net.name}: a path point lies on a lost and a kept pin")

    # Where a net with wiring above the change's layers loses pins and gains others, keep its wiring out
    # to the path point nearest each new pin on the change's two upper layers, clear of the lost pins, so
    # that a wire that led to a lost pin beside a new one serves the new one and its upper layers stay.
    # Stopping on a lower layer left a piece of M3 under its minimum area between two vias.
    above = any(element.kind != "via" and element.layer not in layers
                and element.layer != design.library.routing_layers[0] for element in net.elements)
    if lost and gained and above:
        clearance = design.units // 10
        lost_boxes = [box for pin in lost for _, box in shapes[pin]]
        for pin in sorted(gained):
            boxes = [box for layer, box in design.pin_shapes(*pin) if layer in design.library.routing_layers]
            centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2,
                      (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2)
            candidates = sorted(
                (abs(node[1][0] - centre[0]) + abs(node[1][1] - centre[1]), node) for node in graph.nodes
                if node[0] in layers[-2:] and node not in lost_nodes
                and all(metal_wiring.gap((*node[1], *node[1]), box) >= clearance for box in lost_boxes))
            if candidates:
                kept_nodes.add(candidates[0][1])
                REUSED_ENDS.setdefault(net.name, []).append(candidates[0][1])

    graph.prune(lost_nodes, kept_nodes)
    lines, kept_elements, removed = graph.kept_paths()

    # Kept wiring outside the kept pins that stands within twice the layer's spacing of a lost pin,
    # which now belongs to another net, was legal only as a joint of the same net. Kept wiring on the
    # layer right above a lost pin covers the way into it, as the chains of the spare ties do over the
    # spare gates' pins. Such a net is routed whole, if all its wiring lies on the change's layers.
    routing = design.library.routing_layers
    high = sorted({element.layer for element in net.elements if element.kind != "via"
                   and element.layer not in layers and element.layer != routing[0]})
    whole = None
    covering = None
    kept_pin_boxes = [(layer, box) for pin in kept for layer, box in shapes[pin]]
    for number in sorted(kept_elements):
        element = net.elements[number]
        for layer, box in metal_wiring.element_boxes(element, design):
            limit = 2 * round(design.library.spacing.get(layer, 0) * design.units)
            covers = [pin_box for pin_layer, pin_box in kept_pin_boxes if pin_layer == layer]
            bare = metal_wiring.uncovered(box, covers)
            for pin in sorted(lost):
                for pin_layer, pin_box in shapes[pin]:
                    if pin_layer not in routing:
                        continue
                    place = f"its kept {layer} wiring at {element.points[0]}"
                    if (pin_layer == layer and whole is None
                            and any(metal_wiring.gap(piece, pin_box) < limit for piece in bare)):
                        whole = f"{place} stands by {pin_name(pin)}"
                    above = routing.index(pin_layer) + 1 < len(routing) and routing[routing.index(pin_layer) + 1]
                    if layer == above and metal_wiring.overlaps(box, pin_box) and covering is None:
                        covering = f"{place} covers {pin_name(pin)}"
    if whole and high:
        faults.append(f"net {net.name}: {whole}, and its old wiring on {' '.join(high)} would go")
    if covering and not whole:
        if high:
            print(f"splice: {net.name}: {covering}, kept since its old wiring on {' '.join(high)} would go")
        else:
            whole = covering
    if whole:
        return [], sum(element.length() for element in net.elements), faults, whole

    # No kept wiring may touch a lost pin, and the kept pins stay joined
    for pin in lost:
        for node in nodes[pin]:
            if node not in graph.gone:
                faults.append(f"net {net.name}: its kept wiring still lands on {pin_name(pin)} at {node}")
    if len(kept) > 1 and net.elements:
        component = graph.components()
        reached = {component[node] for pin in kept for node in nodes[pin] if node not in graph.gone}
        if len(reached) != 1 or any(not nodes[pin] for pin in kept):
            faults.append(f"net {net.name}: its kept wiring leaves its kept pins in {len(reached)} parts")

    # Taking off first-layer metal outside the pins would change that mask
    pin_boxes = [box for pin in shapes for layer, box in shapes[pin] if layer == design.library.routing_layers[0]]
    for number, element in enumerate(net.elements):
        if number in kept_elements:
            continue
        for layer, box in metal_wiring.element_boxes(element, design):
            if layer == design.library.routing_layers[0] and metal_wiring.uncovered(box, pin_boxes):
                faults.append(f"net {net.name}: removing its {element.kind} at {element.points[0]} changes {layer}"
                              " outside the pins")
    return lines, removed, faults, None


def read_rule_spacing(path, layers):
    """Areas within the rule's spacing of each rule wire, by layer, in cells of a coarse grid"""
    grid = {}
    count = 0
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 7 or words[0] not in layers or not all(NUMBER.match(word) for word in words[1:6]):
            fail(f"{path}:{number}: unparsed rule wire: {line[:80]}")
        spacing = int(words[5])
        box = (int(words[1]) - spacing, int(words[2]) - spacing, int(words[3]) + spacing, int(words[4]) + spacing)
        for cell_x in range(box[0] // GRID_CELL, box[2] // GRID_CELL + 1):
            for cell_y in range(box[1] // GRID_CELL, box[3] // GRID_CELL + 1):
                grid.setdefault((words[0], cell_x, cell_y), []).append(box)
        count += 1
    return grid, count


def within_rule_spacing(layer, box, areas):
    for cell_x in range(int(box[0]) // GRID_CELL, int(box[2]) // GRID_CELL + 1):
        for cell_y in range(int(box[1]) // GRID_CELL, int(box[3]) // GRID_CELL + 1):
            for area in areas.get((layer, cell_x, cell_y), ()):
                if metal_wiring.overlaps(box, area):
                    return area
    return None


def new_wiring_faults(net, design, layers, pin_shapes, rule_areas):
    """New metal off the change's layers, vias that land outside the net's own pins, and new metal within
    a clock rule's spacing"""
    faults = []
    for element in net.elements:
        if element.kind != "via" and element.layer not in layers:
            faults.append(f"net {net.name}: new {element.kind} on {element.layer} at {element.points[0]}")
        if element.kind == "via":
            cut = design.via_cut(element.via)
            _, top = design.via_layers(element.via)
            if top not in layers:
                faults.append(f"net {net.name}: new via {element.via} ({cut}) at {element.points[0]}")
        for layer, box in metal_wiring.element_boxes(element, design):
            if layer not in layers:
                covers = [pin_box for pin_layer, pin_box in pin_shapes if pin_layer == layer]
                if element.kind == "via" and metal_wiring.uncovered(box, covers):
                    faults.append(f"net {net.name}: new {layer} metal outside its pins at {element.points[0]}")
            else:
                area = within_rule_spacing(layer, box, rule_areas)
                if area:
                    faults.append(f"net {net.name}: new {layer} metal at {element.points[0]} within the clock"
                                  f" rule's spacing {area}")
    return faults


def old_wiring_faults(kept_net, original_net):
    """Kept wiring that is not part of the base revision's wiring"""
    original_lines = {path.line for path in original_net.paths}
    segments = [element for element in original_net.elements if element.kind == "segment"]
    others = {(element.kind, element.layer, element.points, element.via, element.rect)
              for element in original_net.elements if element.kind != "segment"}
    faults = []
    for path in kept_net.paths:
        if path.line in original_lines:
            continue
        for element in path.elements:
            if element.kind != "segment":
                if (element.kind, element.layer, element.points, element.via, element.rect) not in others:
                    faults.append(f"net {kept_net.name}: kept {element.kind} at {element.points[0]} is not old")
                continue
            (x1, y1), (x2, y2) = element.points
            if not any(old.layer == element.layer and within_segment((x1, y1), old)
                       and within_segment((x2, y2), old) for old in segments):
                faults.append(f"net {kept_net.name}: kept segment at {element.points[0]} is not old")
    return faults


def within_segment(point, segment):
    (x1, y1), (x2, y2) = segment.points
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def splice_kept(args):
    """Splice of the route that keeps old wiring: each touched net's pruned wiring with its new wiring"""
    start_time = time.time()
    for option in ("original", "plan", "rule_wires", "lef", "layers", "report"):
        if not getattr(args, option):
            fail(f"--kept needs --{option.replace('_', '-')}")
    touched = read_touched(args.touched)
    plan = read_plan(args.plan)
    if set(plan) != set(touched):
        fail(f"{args.plan} does not plan exactly the touched nets")
    try:
        library = metal_wiring.Library(args.lef)
    except metal_wiring.WiringError as error:
        fail(str(error))
    original = Def(args.original)
    patched = Def(args.patched)
    kept = Def(args.kept)
    routed = Def(args.routed)
    check_patch(original, patched, set(touched))

    # Hold the pruned and the scratch layout to the patched one outside the wiring
    wiring_sections = ["VIAS", "SPECIALNETS", "NETS"]
    if patched.text_outside(wiring_sections) != routed.text_outside(wiring_sections):
        fail(f"{args.patched} and {args.routed} differ outside their vias and nets")
    if patched.text_outside(["NETS"]) != kept.text_outside(["NETS"]):
        fail(f"{args.patched} and {args.kept} differ outside their nets")
    compare_nets(patched, kept, set(touched))

    faults = []
    for name in touched:
        for layout in (patched, kept, routed):
            if name not in layout.nets:
                faults.append(f"{name} is not in the nets of {layout.path}")
    for name, text in routed.nets.items():
        if name not in touched and net_parts(name, text)[2]:
            faults.append(f"{name} is routed in {args.routed} but not touched")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the touched nets")

    try:
        design = metal_wiring.Design(routed, library)
        layers = change_layers(args.layers, library)
        rule_areas, rule_wire_count = read_rule_spacing(args.rule_wires, layers)
        print(f"splice: {rule_wire_count} clock rule wire shapes on {' '.join(layers)}")
        entries, rows, new_figures, new_vias, faults = splice_entries(
            touched, plan, original, patched, kept, routed, design, layers, rule_areas)
    except metal_wiring.WiringError as error:
        fail(str(error))
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the touched nets' wiring")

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
    print(f"splice: wrote {args.out}")

    # Read the result back: untouched nets as patched, touched nets as spliced
    result = Def(args.out)
    if result.text_outside(["NETS", "VIAS"]) != patched.text_outside(["NETS", "VIAS"]):
        fail(f"{args.out} differs from {args.patched} outside its nets and vias")
    compare_nets(patched, result, set(touched))
    for name in touched:
        if result.nets[name] != entries[name]:
            fail(f"net {name} in {args.out} is not the spliced one")
    write_wiring_report(args.report, rows, new_figures, design, args.layers)
    print(f"splice: done in {time.time() - start_time:.0f} s")


def splice_entries(touched, plan, original, patched, kept, routed, design, layers, rule_areas):
    """Spliced entry of each touched net, its figures, new via definitions and faults"""
    entries = {}
    rows = []
    new_figures = metal_wiring.Figures()
    new_vias = {}
    faults = []
    for name in touched:
        mode, _ = plan[name]
        connections, attributes, wiring = net_parts(name, routed.nets[name])
        patched_connections, patched_attributes, _ = net_parts(name, patched.nets[name])
        if pins_of(connections, name) != pins_of(patched_connections, name):
            faults.append(f"net {name} has other pins in {routed.path} than in {patched.path}")
            continue
        changes, new_pins = pin_changes(name, original, patched)
        kept_net = metal_wiring.Net(name, kept.nets[name], design)
        routed_net = metal_wiring.Net(name, routed.nets[name], design)

        # Take the new wiring from the scratch layout, at the default rule
        if mode == "hold":
            if routed_net.paths:
                faults.append(f"net {name} is held, but routed in {routed.path}")
            new_lines = []
        else:
            if attributes != patched_attributes or routed_net.rule:
                faults.append(f"net {name} has other attributes in {routed.path}: {' '.join(attributes)[:80]}")
            if any(path.taper for path in routed_net.paths):
                faults.append(f"net {name} has wiring under a rule in {routed.path}")
            if not routed_net.paths and len(new_pins) > 1:
                faults.append(f"net {name} has no wiring in {routed.path}")
            pin_shapes = [shape for pin in new_pins for shape in design.pin_shapes(*pin)]
            faults.extend(new_wiring_faults(routed_net, design, layers, pin_shapes, rule_areas))
            new_lines, left_out, vias_left_out = metal_wiring.new_lines_off_kept(routed_net, kept_net)
            if left_out or vias_left_out:
                print(f"splice: {name}: left out {microns(left_out, design)} um of new wire and {vias_left_out}"
                      " vias that lie on its kept wiring")
            for via in via_names(wiring, name):
                if via not in routed.vias:
                    continue
                if via in patched.vias:
                    if patched.vias[via] != routed.vias[via]:
                        faults.append(f"via {via} is defined otherwise in {routed.path} than in {patched.path}")
                else:
                    new_vias[via] = routed.vias[via]
        entries[name] = kept_net.text([path.line for path in kept_net.paths] + new_lines)

        # Measure the kept, removed and new wiring
        figures = metal_wiring.Figures()
        if new_lines:
            spliced_net = metal_wiring.Net(name, kept_net.text(new_lines), design)
            for element in spliced_net.elements:
                figures.add(element, design)
        new_figures.merge(figures)
        row = {"net": name, "mode": mode, "new": figures.total(), "vias": sum(figures.vias.values()),
               "why": " ".join(plan[name][1]) if mode == "whole" else ""}
        if changes is None:
            row.update(kind="new", lost=0, gained=len(new_pins), kept=None, removed=None)
        else:
            original_net = metal_wiring.Net(name, original.nets[name], design)
            faults.extend(old_wiring_faults(kept_net, original_net))
            kept_length = sum(element.length() for element in kept_net.elements)
            original_length = sum(element.length() for element in original_net.elements)
            row.update(kind="existing", lost=len(changes[0]), gained=len(changes[1]), kept=kept_length,
                       removed=original_length - kept_length)
        rows.append(row)
        print(f"splice: {name}: {mode}, new {microns(row['new'], design)} um and {row['vias']} vias"
              + (f", kept {microns(row['kept'], design)} um, removed {microns(row['removed'], design)} um"
                 if row["kept"] is not None else ""))
    return entries, rows, new_figures, new_vias, faults


def write_wiring_report(path, rows, new_figures, design, layers):
    """Kept, removed and new wiring of the touched nets, as the run record quotes it"""
    existing = [row for row in rows if row["kind"] == "existing"]
    kept_total = sum(row["kept"] for row in existing)
    removed_total = sum(row["removed"] for row in existing)
    lines = [
        f"Touched nets: {len(rows)}, of which {len(existing)} existing and {len(rows) - len(existing)} new",
        f"Existing nets, wire kept: {microns(kept_total, design)} um",
        f"Existing nets, wire removed: {microns(removed_total, design)} um",
        f"New wiring (layers {layers}): {microns(new_figures.total(), design)} um, "
        f"{sum(new_figures.vias.values())} vias",
        "",
        "New wiring by layer",
        f"{'Layer':<8}{'Wire (um)':>12}",
    ]
    for layer in design.library.routing_layers:
        if new_figures.length.get(layer):
            lines.append(f"{layer:<8}{microns(new_figures.length[layer], design):>12}")
    lines += ["", "New vias by cut layer", f"{'Layer':<8}{'Vias':>12}"]
    for layer in design.library.cut_layers:
        if new_figures.vias.get(layer):
            lines.append(f"{layer:<8}{new_figures.vias[layer]:>12}")
    lines += ["", "Touched nets",
              f"{'Net':<36}{'Kind':<10}{'Route':<8}{'Lost':>6}{'Gained':>8}{'Kept (um)':>12}{'Removed (um)':>14}"
              f"{'New (um)':>10}{'Vias':>6}"]
    for row in rows:
        kept_text = microns(row["kept"], design) if row["kept"] is not None else "-"
        removed_text = microns(row["removed"], design) if row["removed"] is not None else "-"
        lines.append(f"{row['net']:<36}{row['kind']:<10}{row['mode']:<8}{row['lost']:>6}{row['gained']:>8}"
                     f"{kept_text:>12}{removed_text:>14}{microns(row['new'], design):>10}{row['vias']:>6}")
    whole = [row for row in existing if row["mode"] == "whole"]
    if whole:
        lines += ["", f"Existing nets routed whole: {len(whole)}"]
        lines += [f"{row['net']}: {row['why']}" for row in whole]
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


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
    splicing.add_argument("--kept", help="patched DEF with the touched nets' old wiring pruned, whose wiring stays")
    splicing.add_argument("--plan", help="route of each touched net, from the pruning")
    splicing.add_argument("--rule-wires", help="clock wires of a non-default rule with its spacing, from the pruning")
    splicing.add_argument("--lef", nargs="+", help="technology LEF, then cell and macro LEFs")
    splicing.add_argument("--layers", help="layers of the new wiring, such as M2-M5")
    splicing.add_argument("--report", help="report of the kept, removed and new wiring")
    pruning = commands.add_parser("prune", help="prune the touched nets' old wiring back from their lost pins")
    pruning.add_argument("--patched", required=True, help="DEF with the patched netlist and the old wiring")
    pruning.add_argument("--original", required=True, help="DEF before the patch")
    pruning.add_argument("--touched", required=True, help="touched nets, one name a line")
    pruning.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    pruning.add_argument("--layers", required=True, help="layers of the new wiring, such as M2-M5")
    pruning.add_argument("--out", required=True, help="patched DEF with the pruned wiring")
    pruning.add_argument("--plan", required=True, help="route of each touched net: whole, branch or hold")
    pruning.add_argument("--whole-nets", default="",
                         help="pattern of existing nets that are routed whole when they only lose pins")
    pruning.add_argument("--rule-wires", required=True,
                         help="clock wires of a non-default rule with its spacing, one a line")
    comparing = commands.add_parser("compare", help="compare two DEFs net by net")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("--touched", required=True, help="nets that may differ, one name a line")
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
    elif args.command == "prune":
        prune(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
