#!/usr/bin/env python3
# Metal inside the clock rule's spacing

import argparse
import sys
import time
from array import array
from collections import defaultdict

import numpy as np

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "FIXEDBUMP"}

# LEF statements and blocks at the top level
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                  "USEMINSPACING", "NAMESCASESENSITIVE", "FIXEDMASK", "MAXVIASTACK"}
LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
LEF_PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}

# DEF statements and sections at the top level
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_PASSED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
                       "BLOCKAGES", "PINPROPERTIES", "COMPONENTMASKSHIFT", "BEGINEXT", "PINS", "SPECIALNETS"}
DEF_READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"}

# kinds of shape
WIRE, PATCH, VIA = 0, 1, 2
KIND_NAMES = ["wire", "patch", "via"]


class CheckError(Exception):
    pass


def progress(text):
    print(f"clock rule spacing: {text}", flush=True)


class Technology:
    def __init__(self):
        self.layer_type = {}
        self.layer_width = {}
        self.layer_order = []
        self.vias = {}
        self.macros = set()


class Shapes:
    """Rectangles of one layer in database units, column by column"""

    def __init__(self):
        self.columns = [array("i") for _ in range(5)] + [array("b"), array("b")]

    def add(self, x1, y1, x2, y2, net, kind, taper):
        for column, value in zip(self.columns, (x1, y1, x2, y2, net, kind, taper)):
            column.append(value)

    def arrays(self):
        return [np.frombuffer(column, dtype=np.int32 if column.typecode == "i" else np.int8).astype(np.int64)
                for column in self.columns]


class Design:
    def __init__(self):
        self.units = None
        self.rules = {}
        self.vias = {}
        self.masters = set()
        self.nets = []
        self.net_rule = []
        self.layers = defaultdict(Shapes)
        self.shape_count = 0


# LEF reading


def read_lef(path, technology):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    lines = [(number, line.split("#", 1)[0].split()) for number, line in enumerate(text.splitlines(), 1)]
    lines = [(number, words) for number, words in lines if words]
    index = 0
    while index < len(lines):
        number, words = lines[index]
        keyword = words[0]
        if words == ["END", "LIBRARY"]:
            return
        if keyword in LEF_STATEMENTS:
            while not lines[index][1][-1].endswith(";"):
                index += 1
                if index == len(lines):
                    raise CheckError(f"{path}:{number}: {keyword} has no closing ;")
            index += 1
            continue
        if keyword in LEF_NAMED_BLOCKS and len(words) > 1:
            name = words[1]
        elif keyword in LEF_PLAIN_BLOCKS:
            name = keyword
        else:
            raise CheckError(f"{path}:{number}: unparsed statement {' '.join(words)[:60]}")

        # block body up to its END line
        end = index + 1
        while end < len(lines) and lines[end][1] != ["END", name]:
            end += 1
        if end == len(lines):
            raise CheckError(f"{path}:{number}: {keyword} {name} has no END {name}")
        body = lines[index + 1:end]
        if keyword == "LAYER":
            read_lef_layer(path, name, body, technology)
        elif keyword == "VIA":
            read_lef_via(path, name, body, technology)
        elif keyword == "MACRO":
            technology.macros.add(name)
        index = end + 1


def read_lef_layer(path, name, body, technology):
    technology.layer_order.append(name)
    for number, words in body:
        if words[0] == "TYPE":
            technology.layer_type[name] = words[1].rstrip(";")
        elif words[0] == "WIDTH" and len(words) <= 3 and name not in technology.layer_width:
            try:
                technology.layer_width[name] = float(words[1].rstrip(";"))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed width of layer {name}")
    if technology.layer_type.get(name) == "ROUTING" and name not in technology.layer_width:
        raise CheckError(f"{path}: routing layer {name} has no width")


def read_lef_via(path, name, body, technology):
    shapes = []
    layer = None
    for number, words in body:
        if words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word not in ("(", ")", ";")]
            try:
                x1, y1, x2, y2 = (float(value) for value in values[-4:])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed shape of via {name}")
            if layer is None:
                raise CheckError(f"{path}:{number}: via {name} has a shape before its layer")
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "VIARULE"):
            raise CheckError(f"{path}:{number}: via {name}: {words[0]} is not read")
    if not shapes:
        raise CheckError(f"{path}: via {name} has no shapes")
    technology.vias[name] = shapes


# DEF reading


def statements(lines, path, first_number):
    """Statements of a DEF section as their first line number and tokens"""
    tokens = []
    start = None
    for number, line in enumerate(lines, first_number):
        words = line.split()
        if not words:
            continue
        if start is None:
            start = number
        tokens.extend(words)
        if words[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    if tokens:
        raise CheckError(f"{path}:{start}: statement without a closing ;")


def read_def(path, technology):
    design = Design()
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    started = time.time()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        number = index + 1
        if not words:
            index += 1
            continue
        keyword = words[0]
        if words == ["END", "DESIGN"]:
            break

        # single statements
        if keyword in DEF_STATEMENTS:
            if keyword == "UNITS":
                design.units = int(words[3])
                scale_lef_vias(technology, design.units)
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index == len(lines):
                    raise CheckError(f"{path}:{number}: {keyword} has no closing ;")
            index += 1
            continue

        # sections up to their END line
        if keyword not in DEF_PASSED_SECTIONS | DEF_READ_SECTIONS:
            raise CheckError(f"{path}:{number}: unparsed section {keyword}")
        end = index + 1
        while end < len(lines) and lines[end].split()[:2] != ["END", keyword]:
            end += 1
        if end == len(lines):
            raise CheckError(f"{path}:{number}: {keyword} has no END {keyword}")
        if keyword in DEF_READ_SECTIONS:
            if design.units is None:
                raise CheckError(f"{path}:{number}: {keyword} comes before UNITS")
            if keyword == "NETS":
                progress(f"reading {words[1]} nets")
            read_section(path, keyword, lines[index + 1:end], index + 2, technology, design, started)
        index = end + 1
    else:
        raise CheckError(f"{path}: no END DESIGN")
    if not design.nets:
        raise CheckError(f"{path} has no NETS section")
    return design


def read_section(path, keyword, lines, first_number, technology, design, started):
    for number, tokens in statements(lines, path, first_number):
        if tokens[0] != "-":
            raise CheckError(f"{path}:{number}: unparsed {tokens[0]} in {keyword}")
        try:
            if keyword == "VIAS":
                read_def_via(path, number, tokens, design)
            elif keyword == "NONDEFAULTRULES":
                read_rule(path, number, tokens, design)
            elif keyword == "COMPONENTS":
                design.masters.add(tokens[2])
            else:
                read_net(path, number, tokens, technology, design)
                if len(design.nets) % 10000 == 0:
                    progress(f"{len(design.nets)} nets, {design.shape_count} shapes, {time.time() - started:.0f} s")
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed {keyword} entry {tokens[1] if len(tokens) > 1 else ''}")


def read_def_via(path, number, tokens, design):
    name = tokens[1]
    shapes = []
    options = {}
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{path}:{number}: via {name}: unparsed {tokens[position]}")
        keyword = tokens[position + 1]
        if keyword == "RECT":
            layer = tokens[position + 2]
            x1, y1, x2, y2 = (int(tokens[position + offset]) for offset in (4, 5, 8, 9))
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 11
        elif keyword == "VIARULE":
            options[keyword] = tokens[position + 2]
            position += 3
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            options[keyword] = (int(tokens[position + 2]), int(tokens[position + 3]))
            position += 4
        elif keyword in ("ENCLOSURE", "OFFSET"):
            options[keyword] = tuple(int(value) for value in tokens[position + 2:position + 6])
            position += 6
        elif keyword == "LAYERS":
            options[keyword] = tuple(tokens[position + 2:position + 5])
            position += 5
        else:
            raise CheckError(f"{path}:{number}: via {name}: + {keyword} is not read")

    # The rule sets no spacing on the cut layers, so a generated via gives only its two enclosures.
    if "VIARULE" in options:
        bottom, _, top = options["LAYERS"]
        cut_x, cut_y = options["CUTSIZE"]
        space_x, space_y = options["CUTSPACING"]
        rows, columns = options.get("ROWCOL", (1, 1))
        origin_x, origin_y = options.get("ORIGIN", (0, 0))
        bottom_x, bottom_y, top_x, top_y = options["ENCLOSURE"]
        bottom_dx, bottom_dy, top_dx, top_dy = options.get("OFFSET", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left = origin_x - width / 2
        low = origin_y - height / 2
        shapes.append((bottom, left - bottom_x + bottom_dx, low - bottom_y + bottom_dy,
                       left + width + bottom_x + bottom_dx, low + height + bottom_y + bottom_dy))
        shapes.append((top, left - top_x + top_dx, low - top_y + top_dy,
                       left + width + top_x + top_dx, low + height + top_y + top_dy))
    if not shapes:
        raise CheckError(f"{path}:{number}: via {name} has no shapes")
    design.vias[name] = shapes


def read_rule(path, number, tokens, design):
    name = tokens[1]
    layers = {}
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{path}:{number}: rule {name}: unparsed {tokens[position]}")
        keyword = tokens[position + 1]
        if keyword == "HARDSPACING":
            position += 2
        elif keyword == "LAYER":
            layer = tokens[position + 2]
            values = {}
            position += 3
            while tokens[position] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                values[tokens[position]] = int(tokens[position + 1])
                position += 2
            if "WIDTH" not in values:
                raise CheckError(f"{path}:{number}: rule {name} gives {layer} no width")
            layers[layer] = values
        elif keyword in ("VIA", "VIARULE"):
            position += 3
        elif keyword == "MINCUTS":
            position += 4
        else:
            raise CheckError(f"{path}:{number}: rule {name}: + {keyword} is not read")
    design.rules[name] = layers


def read_net(path, number, tokens, technology, design):
    name = tokens[1]
    net = len(design.nets)
    design.nets.append(name)
    position = 2
    while tokens[position] not in ("+", ";"):
        position += 1
    rule_name = None
    wiring = []
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{path}:{number}: net {name}: unparsed {tokens[position]}")
        keyword = tokens[position + 1]
        if keyword == "NONDEFAULTRULE":
            rule_name = tokens[position + 2]
            position += 3
        elif keyword in NET_OPTIONS:
            position += 3
        elif keyword in WIRING:
            wiring.append(position + 2)
            position += 2
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise CheckError(f"{path}:{number}: net {name}: + {keyword} is not read")
    if rule_name is not None and rule_name not in design.rules:
        raise CheckError(f"{path}:{number}: net {name} names rule {rule_name}, which NONDEFAULTRULES lacks")
    design.net_rule.append(rule_name)
    for start in wiring:
        read_wiring(path, number, tokens, start, net, design.rules.get(rule_name), technology, design)


def wire_values(layer, rule, taper, technology, design):
    """Width and default end extension of a wire on a layer"""
    if rule is not None and not taper and layer in rule:
        width = rule[layer]["WIDTH"]
        return width, rule[layer].get("WIREEXT", width / 2)
    width = round(technology.layer_width[layer] * design.units)
    return width, width / 2


def read_wiring(path, number, tokens, position, net, rule, technology, design):
    """Wires, patches and vias of one net's wiring, path by path"""
    name = design.nets[net]
    while True:
        layer = tokens[position]
        if technology.layer_type.get(layer) != "ROUTING":
            raise CheckError(f"{path}:{number}: net {name}: {layer} is not a routing layer of the LEF")
        position += 1
        taper = tokens[position] == "TAPER"
        if taper:
            position += 1
        if tokens[position] in ("TAPERRULE", "STYLE"):
            raise CheckError(f"{path}:{number}: net {name}: {tokens[position]} is not read")
        width, default_extension = wire_values(layer, rule, taper, technology, design)
        last = None
        last_extension = default_extension
        while tokens[position] not in (";", "+", "NEW"):
            token = tokens[position]
            if token == "(":
                x = last[0] if tokens[position + 1] == "*" else int(tokens[position + 1])
                y = last[1] if tokens[position + 2] == "*" else int(tokens[position + 2])
                if tokens[position + 3] == ")":
                    extension = default_extension
                    position += 4
                elif tokens[position + 4] == ")":
                    extension = int(tokens[position + 3])
                    position += 5
                else:
                    raise CheckError(f"{path}:{number}: net {name}: unparsed point")
                if last is not None:
                    add_wire(design.layers[layer], last, (x, y), last_extension, extension, width, net, taper,
                             f"{path}:{number}: net {name}")
                    design.shape_count += 1
                last = (x, y)
                last_extension = extension
            elif token == "RECT":
                if last is None or tokens[position + 1] != "(":
                    raise CheckError(f"{path}:{number}: net {name}: unparsed patch")
                dx1, dy1, dx2, dy2 = (int(tokens[position + offset]) for offset in (2, 3, 4, 5))
                design.layers[layer].add(last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2),
                                         last[1] + max(dy1, dy2), net, PATCH, taper)
                design.shape_count += 1
                position += 7
            elif token == "VIRTUAL":
                x = last[0] if tokens[position + 2] == "*" else int(tokens[position + 2])
                y = last[1] if tokens[position + 3] == "*" else int(tokens[position + 3])
                last = (x, y)
                position += 5
            elif token == "MASK":
                position += 2
            else:
                shapes = design.vias.get(token, technology.vias.get(token))
                if shapes is None or last is None:
                    raise CheckError(f"{path}:{number}: net {name}: unparsed {token}")
                position += 1
                orientation = "N"
                if tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                metal = add_via(design, technology, shapes, last, orientation, net, taper)
                if layer not in metal or len(metal) != 2:
                    raise CheckError(f"{path}:{number}: net {name}: via {token} does not join {layer} to another "
                                     f"metal layer")

                # the path goes on from the via on its other metal layer
                layer = metal[1] if metal[0] == layer else metal[0]
                width, default_extension = wire_values(layer, rule, taper, technology, design)
                last_extension = default_extension
        if tokens[position] != "NEW":
            return
        position += 1


def add_wire(shapes, start, end, start_extension, end_extension, width, net, taper, where):
    (ax, ay), (bx, by) = start, end
    half = width / 2
    if ay == by:
        if ax > bx:
            ax, bx, start_extension, end_extension = bx, ax, end_extension, start_extension
        box = (ax - start_extension, ay - half, bx + end_extension, ay + half)
    elif ax == bx:
        if ay > by:
            ay, by, start_extension, end_extension = by, ay, end_extension, start_extension
        box = (ax - half, ay - start_extension, ax + half, by + end_extension)
    else:
        raise CheckError(f"{where}: diagonal wire is not read")
    shapes.add(int(box[0] // 1), int(box[1] // 1), int(-(-box[2] // 1)), int(-(-box[3] // 1)), net, WIRE, taper)


def turn(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def add_via(design, technology, shapes, point, orientation, net, taper):
    """Metal of a via at a point; returns its metal layers"""
    metal = []
    for layer, x1, y1, x2, y2 in shapes:
        if technology.layer_type.get(layer) != "ROUTING":
            continue
        ax, ay = turn(orientation, x1, y1)
        bx, by = turn(orientation, x2, y2)
        design.layers[layer].add(round(point[0] + min(ax, bx)), round(point[1] + min(ay, by)),
                                 round(point[0] + max(ax, bx)), round(point[1] + max(ay, by)), net, VIA, taper)
        design.shape_count += 1
        metal.append(layer)
    return metal


def scale_lef_vias(technology, units):
    technology.vias = {name: [(layer, x1 * units, y1 * units, x2 * units, y2 * units)
                              for layer, x1, y1, x2, y2 in shapes]
                       for name, shapes in technology.vias.items()}


# measurement


def grid_cells(x1, y1, x2, y2, size):
    """Grid cells that each rectangle touches, as rectangle indices and cell keys"""
    column1, column2 = x1 // size, x2 // size
    row1, row2 = y1 // size, y2 // size
    columns = column2 - column1 + 1
    counts = columns * (row2 - row1 + 1)
    owner = np.repeat(np.arange(len(x1)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = column1[owner] + offset % columns[owner]
    row = row1[owner] + offset // columns[owner]
    return owner, ((row + 1) << 32) + column + 1


def near_pairs(layer, design):
    """Each clock rule shape with every shape of another net inside the rule's spacing"""
    x1, y1, x2, y2, net, kind, taper = design.layers[layer].arrays()
    spacing_of_net = np.zeros(len(design.nets), dtype=np.int64)
    for index, rule_name in enumerate(design.net_rule):
        if rule_name is not None:
            spacing_of_net[index] = design.rules[rule_name].get(layer, {}).get("SPACING", 0)

    # Tapered wiring at the pins is not held to the rule, and neither are its vias and patches.
    clock = np.nonzero((spacing_of_net[net] > 0) & (taper == 0))[0]
    shapes = (x1, y1, x2, y2, net, kind)
    if len(clock) == 0:
        return 0, shapes, spacing_of_net, []
    spacing = spacing_of_net[net[clock]]
    size = int(max(2000, 4 * spacing.max()))

    # join the clock shapes, grown by their spacing, and all shapes on a grid
    clock_owner, clock_keys = grid_cells(x1[clock] - spacing, y1[clock] - spacing, x2[clock] + spacing,
                                         y2[clock] + spacing, size)
    all_owner, all_keys = grid_cells(x1, y1, x2, y2, size)
    order = np.argsort(clock_keys, kind="stable")
    clock_keys, clock_owner = clock_keys[order], clock_owner[order]
    low = np.searchsorted(clock_keys, all_keys, side="left")
    hits = np.searchsorted(clock_keys, all_keys, side="right") - low
    other = np.repeat(all_owner, hits)
    step = np.arange(hits.sum()) - np.repeat(np.cumsum(hits) - hits, hits)
    mine = clock[clock_owner[np.repeat(low, hits) + step]]
    keep = net[mine] != net[other]
    mine, other = mine[keep], other[keep]

    # edge-to-edge gap, Euclidean past corners
    gap_x = np.maximum(0, np.maximum(x1[mine], x1[other]) - np.minimum(x2[mine], x2[other]))
    gap_y = np.maximum(0, np.maximum(y1[mine], y1[other]) - np.minimum(y2[mine], y2[other]))
    gap = np.hypot(gap_x, gap_y)
    inside = gap < spacing_of_net[net[mine]]
    mine, other, gap = mine[inside], other[inside], gap[inside]
    pairs = sorted(set(zip(mine.tolist(), other.tolist(), gap.tolist())))
    return len(clock), shapes, spacing_of_net, pairs


def gap_box(a, b, shapes):
    """The box between two rectangles, across their gap"""
    x1, y1, x2, y2 = shapes[:4]
    xs = sorted((x1[a], x2[a], x1[b], x2[b]))
    ys = sorted((y1[a], y2[a], y1[b], y2[b]))
    return int(xs[1]), int(ys[1]), int(xs[2]), int(ys[2])


def boxes_overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def find_places(layer, shapes, spacing_of_net, pairs, design):
    """Places of one layer: pairs of the same two nets whose gap boxes overlap"""
    x1, y1, x2, y2, net, kind = shapes

    # The router marks each rule shape once against each other net, at that net's nearest shape, so a
    # wire and a via of the clock that come near one neighbour can make two places.
    nearest = {}
    for a, b, distance in pairs:
        key = (a, int(net[b]))
        if key not in nearest or (distance, kind[b]) < (nearest[key][2], kind[nearest[key][1]]):
            nearest[key] = (a, b, distance)

    by_nets = defaultdict(list)
    for a, b, distance in nearest.values():
        by_nets[(int(net[a]), int(net[b]))].append((gap_box(a, b, shapes), a, b, distance))

    places = []
    for (clock_net, other_net), marks in sorted(by_nets.items()):
        groups = []
        for mark in sorted(marks, key=lambda item: item[0]):
            joined = [group for group in groups if any(boxes_overlap(mark[0], other[0]) for other in group)]
            merged = [mark]
            for group in joined:
                merged.extend(group)
                groups.remove(group)
            groups.append(merged)
        for group in groups:
            box, a, b, distance = min(group, key=lambda item: (item[3], kind[item[1]], kind[item[2]], item[0]))
            corner = max(x1[a], x1[b]) > min(x2[a], x2[b]) and max(y1[a], y1[b]) > min(y2[a], y2[b])
            places.append({
                "clock": design.nets[clock_net],
                "other": design.nets[other_net],
                "layer": layer,
                "x": (box[0] + box[2]) / 2 / design.units,
                "y": (box[1] + box[3]) / 2 / design.units,
                "gap": distance / design.units,
                "spacing": spacing_of_net[clock_net] / design.units,
                "corner": bool(corner),
                "shapes": f"{KIND_NAMES[kind[a]]} to {KIND_NAMES[kind[b]]}",
            })
    return places


def read_net_list(path, design):
    try:
        names = [line.strip() for line in open(path) if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not names:
        raise CheckError(f"{path} lists no net")
    known = {name.replace("\\", "") for name in design.nets}
    missing = [name for name in names if name.replace("\\", "") not in known]
    if missing:
        raise CheckError(f"{path}: {len(missing)} nets are not in the DEF, the first {missing[0]}")
    return {name.replace("\\", "") for name in names}


# report


def place_line(place):
    gap = f"{place['gap']:.3f}" + (" at a corner" if place["corner"] else "")
    return (f"{place['clock']:<40} {place['other']:<36} {place['layer']:<4} {place['x']:9.3f} {place['y']:9.3f} "
            f"{gap:<18} {place['spacing']:.3f}   {place['shapes']}")


def write_report(path, places, args, figures):
    lines = [f"Metal of other nets inside the clock rule's spacing, pin tapers excepted",
             f"DEF {args.def_file}",
             f"LEF {' '.join(args.lef)}",
             f"{figures}",
             ""]
    if args.only_nets:
        lines.insert(3, f"only places that involve the nets of {args.only_nets}")
    lines.append(f"{'clock net':<40} {'other net':<36} {'layer':<4} {'x (um)':>9} {'y (um)':>9} "
                 f"{'gap (um)':<18} {'rule':<7} shapes")
    lines.extend(place_line(place) for place in places)
    lines.append("")
    lines.append(f"{len(places)} places inside the clock rule's spacing")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error.strerror}")


def write_table(path, places, title):
    """The places as a reStructuredText list table"""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ["Clock net", "Other net", "Layer", "x, y (um)", "Gap, rule (um)"]
    rows = [header] + [[f"``{place['clock']}``", f"``{place['other']}``", place["layer"],
                        f"{place['x']:.3f}, {place['y']:.3f}",
                        f"{place['gap']:.3f}{' at a corner' if place['corner'] else ''}, {place['spacing']:.3f}"]
                       for place in places]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Metal of other nets inside the spacing of a clock net's "
                                     "non-default rule")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEFs and macro LEFs")
    parser.add_argument("--only-nets", help="file of net names, one a line: count only places that involve them")
    parser.add_argument("--out", help="report of the places")
    parser.add_argument("--table", help="the places as a reStructuredText list table")
    parser.add_argument("--table-title", default="Places inside the clock rule's spacing",
                        help="title of the list table")
    args = parser.parse_args()
    started = time.time()

    try:
        # read the LEFs, then the DEF
        technology = Technology()
        for path in args.lef:
            read_lef(path, technology)
            progress(f"read {path}")
        if not technology.layer_width:
            raise CheckError("no LEF defines a routing layer")
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file, technology)
        unknown = sorted(design.masters - technology.macros)
        if unknown:
            raise CheckError(f"{len(unknown)} masters of the DEF are in no LEF given, the first {unknown[0]}")
        ruled = sum(rule is not None for rule in design.net_rule)
        if ruled == 0:
            raise CheckError(f"{args.def_file}: no net carries a non-default rule")
        progress(f"{len(design.nets)} nets, {ruled} with a non-default rule "
                 f"({', '.join(sorted(design.rules))}), {design.shape_count} shapes in {time.time() - started:.0f} s")

        # measure each metal layer
        places = []
        for layer in technology.layer_order:
            if layer not in design.layers:
                continue
            clock_shapes, shapes, spacing_of_net, pairs = near_pairs(layer, design)
            layer_places = find_places(layer, shapes, spacing_of_net, pairs, design)
            progress(f"{layer}: {clock_shapes} clock rule shapes, {len(pairs)} pairs inside the rule, "
                     f"{len(layer_places)} places")
            places.extend(layer_places)

        # keep the places of the listed nets
        if args.only_nets:
            listed = read_net_list(args.only_nets, design)
            everywhere = len(places)
            places = [place for place in places if place["clock"].replace("\\", "") in listed
                      or place["other"].replace("\\", "") in listed]
            progress(f"{len(places)} of {everywhere} places involve the nets of {args.only_nets}")

        figures = (f"{len(design.nets)} nets, {ruled} with a non-default rule, {design.shape_count} shapes, "
                   f"{time.time() - started:.0f} s")
        if args.out:
            write_report(args.out, places, args, figures)
        if args.table:
            write_table(args.table, places, args.table_title)
    except CheckError as error:
        print(f"clock rule spacing: FAIL: {error}")
        return 2

    for place in places:
        print(f"clock rule spacing: {place_line(place)}")
    if places:
        print(f"clock rule spacing: FAIL: {len(places)} places inside the clock rule's spacing "
              f"({time.time() - started:.0f} s)")
        return 1
    print(f"clock rule spacing: PASS: no place inside the clock rule's spacing ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
