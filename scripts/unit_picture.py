#!/usr/bin/env python3
# Comal-MXU floorplan picture by unit

import argparse
import re
import struct
import sys
import time
import zlib
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# unit colours, in legend order
PE_ROWS = 8
ROW_COLOURS = ["#062a5e", "#0a4488", "#165ea6", "#2a78bb", "#4291c9", "#62a8d6", "#86bfe2", "#aed4ec"]
UNITS = [(f"row{row}", f"PE row {row}", colour) for row, colour in enumerate(ROW_COLOURS)] + [
    ("feed", "operand feeder", "#e69f00"),
    ("rmw0", "RMW unit 0", "#009e73"),
    ("rmw1", "RMW unit 1", "#cc79a7"),
    ("drain", "FP32 drain", "#d55e00"),
    ("seq", "tile sequencer", "#f0e442"),
    ("regs", "register file, AHB slave", "#7a4a2a"),
    ("buffer", "clock tree and buffers", "#9a9a9a"),
]
UNIT_COLOURS = {key: value for key, _, value in UNITS}
UNASSIGNED_COLOUR = "#dcdcdc"
MACRO_COLOUR = "#efefef"
OUTLINE_COLOUR = "#000000"
CORE_COLOUR = "#808080"
TEXT_COLOUR = "#000000"

# spare cells, and the cells and nets that a metal-only change marks
SPARE_PATTERN = re.compile(r"spare_(.+)_([a-z0-9]+)_(\d+)")
SPARE_FLOP_KIND = "flop"
SPARE_GATE_COLOUR = "#000000"
SPARE_FLOP_COLOUR = "#ff00ff"
PATCH_COLOUR = "#00ff00"
HALO_COLOUR = "#000000"
BUFFER_MASTER = re.compile(r"(BUF|HB)\w*")

# instance names that give a cell its unit
UNIT_PATTERNS = [
    (r"u_array\.g_row\\\[(\d+)\\\]\.", "row{}"),
    (r"u_feed\.", "feed"),
    (r"g_rmw\\\[0\\\]\.", "rmw0"),
    (r"g_rmw\\\[1\\\]\.", "rmw1"),
    (r"u_drain\.", "drain"),
    (r"u_seq\.", "seq"),
    (r"u_regs\.", "regs"),
]
BUFFER_PATTERN = re.compile(r"clkbuf_.*|clock_.*_buffer|g_gate\\\[\d+\\\]\..*|hold\d+|rebuffer\d+|load_slew\d+"
                            r"|scan_enable_.*_buffer|input\d+|output\d+")

# Synthesis flattens the design, so only flops, clock gates and SRAM ties keep hierarchical names.
# Every other cell takes the unit of its neighbours on signal nets. Clock, scan and reset nets
# and scan inputs cross units, so they are left out of the vote.
SKIPPED_NETS = re.compile(r"clknet_.*|clk|hclk|clock_.*|scan_.*|rst_n|hresetn")
SKIPPED_PINS = {"CLK", "SI", "SE", "GCLK"}
FANOUT_LIMIT = 64

# macro labels by instance name
MACRO_LABELS = [
    (r"u_feed\.g_pair\\\[(\d)\\\]\.u_a_bank\.", "A{}"),
    (r"u_feed\.g_pair\\\[(\d)\\\]\.u_b_bank\.", "B{}"),
    (r"g_rmw\\\[(\d)\\\]\.u_rmw\.u_low\.", "RMW{}\nlow"),
    (r"g_rmw\\\[(\d)\\\]\.u_rmw\.u_high\.", "RMW{}\nhigh"),
]

# pin groups: edge, name pattern, unit behind them (none for clocks and scan)
PIN_GROUPS = [
    ("west", r"fill_.*", "feed"),
    ("east", r"res_.*", "drain"),
    ("north", r"scan_.*", None),
    ("south", r"clk|rst_n|hclk|hresetn", None),
    ("south", r"h.*", "regs"),
]
EDGE_LABELS = {"west": "fill port", "east": "result port", "north": "scan", "south": "AHB-Lite, hclk, hresetn, clk, rst_n"}

# picture geometry in um
IMAGE_WIDTH = 900
MARGIN = 13.0
LABEL_HEIGHT = 2.9
LEGEND_TEXT_HEIGHT = 2.6
BANK_LABEL_HEIGHT = 5.0
SUM_LABEL_HEIGHT = 2.5
PIN_MARK_LENGTH = 2.5
PIN_MARK_WIDTH = 0.3
CELL_GROWTH = 0.3
TAG_BIN = 6.0
SPARE_GROWTH = 0.25
CLUSTER_FRAME = 1.0
USED_SPARE_GROWTH = 0.6
NET_WIDTH = 0.5
NET_HALO = 0.3
VIA_SIZE = 0.7
SURROUNDING_RADIUS = 5.0


def read_lefs(paths):
    """Size, class and output pins of every LEF macro, and the names of the LEF vias."""
    macros = {}
    vias = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and macro is None:
                    vias.add(words[1])
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": None, "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro["size"] is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros, vias


def read_def(path, wired_nets=()):
    """Die, rows, placed components, signal pins and net connections of a DEF, and the wiring of the
    nets named in wired_nets."""
    design = {"components": {}, "unplaced": [], "pins": {}, "nets": {}, "rows": [], "wiring": {}, "vias": set()}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["scale"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(word) for word in words[2:8] if word.lstrip("-").isdigit())
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "VIAS":
                    section = "VIAS"
                continue
            if section == "VIAS":
                if words[0] == "-":
                    design["vias"].add(words[1])
                elif words[0] == "END" and words[1] == "VIAS":
                    section = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            # keep a net's connections, and skip its wires unless it is to be drawn
            if section != "NETS" or not entry or "+" not in entry[-1]:
                entry.append(line)
            elif wired_nets and entry[0].split()[1] in wired_nets:
                entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"][name] = (master, int(x), int(y), orientation)
                else:
                    design["unplaced"].append(text.split()[1])
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", text)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and placed and "+ SPECIAL" not in text:
                    design["pins"][match.group(1)] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", text)
                if match:
                    head = text.split(" + ")[0]
                    design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
                    if match.group(1) in wired_nets:
                        design["wiring"][match.group(1)] = text[len(head):]
    return design


def read_names(path, what):
    """Names listed one a line, for the cells or nets to mark."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"unit_picture: cannot read {path}: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise SystemExit(f"unit_picture: {path}:{number}: not one {what} name: {line}")
        if name in names:
            raise SystemExit(f"unit_picture: {path}:{number}: {name} is listed twice")
        names.append(name)
    if not names:
        raise SystemExit(f"unit_picture: {path} lists no {what}")
    return names


def read_wiring(net, text, vias):
    """Wire segments, vias and patches of one net's regular wiring, in database units."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    placed_vias = []
    patches = []
    layer = None
    point = None
    virtual = False
    routing = False
    index = 0

    # read a point, where a star repeats the previous coordinate
    def read_point(start):
        end = tokens.index(")", start)
        values = tokens[start + 1:end]
        if len(values) not in (2, 3) or point is None and "*" in values[:2]:
            raise SystemExit(f"unit_picture: net {net}: bad point {' '.join(tokens[start:end + 1])}")
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        return (x, y), end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, point, virtual = tokens[index + 2], None, False
                index += 3
            else:
                index += 2
        elif token == "NEW" and not routing:
            raise SystemExit(f"unit_picture: net {net}: wiring after an attribute that is not read, "
                             f"{' '.join(tokens[index - 4:index + 2])}")
        elif token == ";" or not routing:
            index += 1
        elif token == "NEW":
            layer, point, virtual = tokens[index + 1], None, False
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "(":
            new_point, index = read_point(index)
            if point is not None and not virtual:
                segments.append((layer, point, new_point))
            point, virtual = new_point, False
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SystemExit(f"unit_picture: net {net}: bad patch {' '.join(tokens[index:index + 7])}")
            x0, y0, x1, y1 = (int(value) for value in values)
            patches.append((layer, db.Box(point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
            index += 7
        elif token in vias and point is not None:
            placed_vias.append((token, point))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise SystemExit(f"unit_picture: net {net}: cannot read the wiring at {' '.join(tokens[index:index + 4])}")
    return segments, placed_vias, patches


def spare_kind(name):
    match = SPARE_PATTERN.fullmatch(name)
    return (match.group(1), match.group(2)) if match else None


def terminal_loads(net, design, macros, pins_of, seen):
    """Loads of a net, followed through buffers to the pins behind them."""
    loads = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            loads.append((instance, pin))
            continue
        master = design["components"][instance][0]
        if pin in macros[master]["outputs"]:
            continue
        if not BUFFER_MASTER.fullmatch(master):
            loads.append((instance, pin))
            continue
        for output in macros[master]["outputs"]:
            next_net = pins_of[instance].get(output)
            if next_net and next_net not in seen:
                seen.add(next_net)
                loads += terminal_loads(next_net, design, macros, pins_of, seen)
    return loads


def find_used_spares(design, macros, spares):
    """Spares that the netlist uses: a gate whose output is connected, a flop whose data input is no
    longer tied or whose output reaches more than the scan chain, a tie cell with a load beyond the
    spares."""
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    # nets of the spare tie cells
    tie_nets = {net for name, (cluster, kind) in spares.items() if kind.startswith("tie")
                for net in pins_of[name].values()}

    used = set()
    for name, (cluster, kind) in spares.items():
        master = design["components"][name][0]
        outputs = [pins_of[name][pin] for pin in sorted(macros[master]["outputs"]) if pin in pins_of[name]]
        if kind.startswith("tie"):
            if any(instance != "PIN" and not spare_kind(instance) for net in outputs
                   for instance, _ in design["nets"][net]):
                used.add(name)
        elif kind == SPARE_FLOP_KIND:
            data = pins_of[name].get("D")
            loads = [load for net in outputs for load in terminal_loads(net, design, macros, pins_of, {net})]
            scan_only = all(pin == "SI" or instance == "PIN" and pin.startswith("scan_") for instance, pin in loads)
            if data not in tie_nets or not scan_only:
                used.add(name)
        elif outputs:
            used.add(name)
    return used


def unit_of_name(name):
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def assign_units(design, cells, blocks):
    """Give every cell a unit, from its name or else by a vote of its neighbours, macros included."""
    units = {name: unit_of_name(name) for name in list(cells) + list(blocks)}
    seeds = sum(1 for name in cells if units[name])

    # link cells through signal nets
    nets_of = defaultdict(list)
    members = []
    for net, connections in design["nets"].items():
        if SKIPPED_NETS.fullmatch(net):
            continue
        loads = sorted({instance for instance, pin in connections if instance in units and pin not in SKIPPED_PINS})
        if len(loads) < 2 or len(loads) > FANOUT_LIMIT:
            continue
        members.append((loads, 1.0 / (len(loads) - 1)))
        for instance in loads:
            nets_of[instance].append(len(members) - 1)

    # spread the units outward one net at a time, so that each cell takes its nearest units
    rounds = 0
    frontier = {name for name, unit in units.items() if unit is None and name in nets_of}
    while frontier:
        decided = {}
        for name in frontier:
            votes = defaultdict(float)
            for index in nets_of[name]:
                loads, weight = members[index]
                for other in loads:
                    if units[other]:
                        votes[units[other]] += weight
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        units.update(decided)
        rounds += 1
        frontier = {other for name in decided for index in nets_of[name] for other in members[index][0]
                    if units[other] is None}
    return units, seeds, rounds


def placed_box(component, macros, scale):
    """Box of a placed component in database units."""
    master, x, y, orientation = component
    width, height = (round(value * scale) for value in macros[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def colour(text):
    return int(text.lstrip("#"), 16)


def label_region(text, height, x, y, scale, anchor="centre", angle=0):
    """Text as polygons, centred on or starting at (x, y) in database units."""
    generator = db.TextGenerator.default_generator()
    magnification = height / (generator.height() * generator.dbu())
    lines = text.split("\n")
    region = db.Region()
    line_pitch = round(1.35 * height * scale)
    for index, line in enumerate(lines):
        shapes = generator.text(line, 1.0 / scale, magnification)
        shift_x = -shapes.bbox().width() // 2 if anchor == "centre" else 0
        shift_y = (len(lines) - 1) * line_pitch // 2 - index * line_pitch - round(height * scale) // 2
        region += shapes.moved(shift_x, shift_y)
    return region.transformed(db.ICplxTrans(1.0, angle, False, x, y))


def stamp_png(path, comment):
    """Add a text chunk that names the generator, after the PNG header chunk."""
    with open(path, "rb") as handle:
        data = handle.read()
    body = b"Comment\0" + comment.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of every unit, the SRAMs and the pin sides of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--mark-nets", help="file of nets, one a line, whose wiring is drawn over the picture")
    parser.add_argument("--mark-cells", help="file of spare cells, one a line, to mark as in use as well")
    arguments = parser.parse_args()
    start = time.monotonic()

    # read the design
    marked_nets = read_names(arguments.mark_nets, "net") if arguments.mark_nets else []
    marked_cells = read_names(arguments.mark_cells, "cell") if arguments.mark_cells else []
    print(f"unit_picture: reading {len(arguments.lef)} LEFs")
    macros, lef_vias = read_lefs(arguments.lef)
    print(f"unit_picture: reading {arguments.def_file}")
    design = read_def(arguments.def_file, set(marked_nets))
    if design["unplaced"]:
        raise SystemExit(f"unit_picture: {len(design['unplaced'])} components are not placed, first {design['unplaced'][0]}")
    missing = sorted({master for master, *_ in design["components"].values() if master not in macros})
    if missing:
        raise SystemExit(f"unit_picture: no LEF for {', '.join(missing[:5])}")
    print(f"unit_picture: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(design['pins'])} pins ({time.monotonic() - start:.1f} s)")

    # sort components into macros, physical cells, spare cells and logic
    blocks = {}
    cells = {}
    spares = {}
    physical = 0
    for name, (master, x, y, orientation) in design["components"].items():
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks[name] = design["components"][name]
        elif kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP"):
            physical += 1
        elif spare_kind(name):
            spares[name] = spare_kind(name)
        else:
            cells[name] = design["components"][name]
    print(f"unit_picture: {len(blocks)} macros, {len(cells)} cells, {physical} taps, fillers and decaps left out")
    if not blocks:
        raise SystemExit("unit_picture: no macros in the DEF")

    # find the units by name and by connection
    units, seeds, rounds = assign_units(design, cells, blocks)
    for name in cells:
        if BUFFER_PATTERN.fullmatch(name):
            units[name] = "buffer"
    counts = defaultdict(int)
    for name in cells:
        counts[units[name]] += 1
    print(f"unit_picture: {seeds} cells named by unit, the rest assigned in {rounds} rounds")
    for key, title, _ in UNITS:
        print(f"unit_picture:   {title:45s} {counts[key]:6d}")
    print(f"unit_picture:   {'unassigned':45s} {counts[None]:6d}")
    empty = [title for key, title, _ in UNITS if counts[key] == 0]
    if empty:
        raise SystemExit(f"unit_picture: no cells found for {', '.join(empty)}")

    # find the spares in use, from their connections and from the list
    unknown = [name for name in marked_cells if name not in spares]
    if unknown:
        raise SystemExit(f"unit_picture: {len(unknown)} listed cells are no spare cells of the DEF, first {unknown[0]}")
    connected = find_used_spares(design, macros, spares)
    used = connected | set(marked_cells)
    clusters = defaultdict(list)
    for name, (cluster, kind) in spares.items():
        clusters[cluster].append(name)
    flops = sum(1 for cluster, kind in spares.values() if kind == SPARE_FLOP_KIND)
    if spares:
        print(f"unit_picture: {len(spares)} spare cells in {len(clusters)} clusters, {flops} of them flops, "
              f"{len(used)} in use")
    for name in sorted(used):
        print(f"unit_picture:   in use {name}{'' if name in connected else ', listed only'}")

    # read the wiring of the marked nets
    wiring = {}
    known_vias = lef_vias | design["vias"]
    for net in marked_nets:
        if net not in design["nets"]:
            raise SystemExit(f"unit_picture: marked net {net} is not in {arguments.def_file}")
        segments, vias, patches = read_wiring(net, design["wiring"].get(net, ""), known_vias)
        if not segments and not vias and len(design["nets"][net]) > 1:
            raise SystemExit(f"unit_picture: marked net {net} has {len(design['nets'][net])} pins and no wiring")
        wiring[net] = (segments, vias, patches)
        lengths = defaultdict(float)
        for layer, (x0, y0), (x1, y1) in segments:
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / design["scale"]
        by_layer = ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths))
        print(f"unit_picture: marked net {net}: {sum(lengths.values()):.1f} um ({by_layer or 'no wire'}), "
              f"{len(vias)} vias, {len(design['nets'][net])} pins")
    if marked_nets:
        layers_used = sorted({layer for segments, _, _ in wiring.values() for layer, _, _ in segments})
        vias_used = sorted({name for _, vias, _ in wiring.values() for name, _ in vias})
        print(f"unit_picture: {len(marked_nets)} marked nets on {', '.join(layers_used) or 'no layer'}, "
              f"vias {', '.join(vias_used) or 'none'}")

    # draw one layer per unit
    scale = design["scale"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("comal_mxu")
    layers = {}
    for number, (key, _, _) in enumerate(UNITS + [(None, "", "")]):
        layers[key] = layout.layer(number + 1, 0)
    regions = defaultdict(db.Region)
    for name, component in cells.items():
        regions[units[name]].insert(placed_box(component, macros, scale))

    # Grow each unit's cells a little and merge them, so that the gaps left by fillers do not
    # break a unit into stripes at this scale.
    growth = round(CELL_GROWTH * scale)
    for unit, region in regions.items():
        top.shapes(layers[unit]).insert(region.sized(growth).merged())

    # draw the macros with their labels
    macro_layer = layout.layer(40, 0)
    text_layer = layout.layer(50, 0)
    labelled = []
    for name, (master, x, y, orientation) in blocks.items():
        width, height = (round(value * scale) for value in macros[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
        for pattern, label in MACRO_LABELS:
            match = re.match(pattern, name)
            if match:
                size = BANK_LABEL_HEIGHT if "\n" not in label else SUM_LABEL_HEIGHT
                top.shapes(text_layer).insert(label_region(label.format(*match.groups()), size, x + width // 2, y + height // 2, scale))
                labelled.append(label.format(*match.groups()).replace("\n", " "))
    expected = ["A0", "A1", "B0", "B1"] + [f"RMW{unit} {bank}" for unit in (0, 1) for bank in ("low", "high")]
    if sorted(labelled) != sorted(expected) or len(blocks) != len(expected):
        raise SystemExit(f"unit_picture: found macros {', '.join(sorted(labelled))} among {len(blocks)}, "
                         f"wanted {', '.join(sorted(expected))}")

    # outline the die and the core
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    outline_layer = layout.layer(60, 0)
    core_layer = layout.layer(61, 0)
    top.shapes(outline_layer).insert(db.Box(die_x0, die_y0, die_x1, die_y1))
    row_ys = sorted({row[1] for row in design["rows"]})
    core = db.Box(min(row[0] for row in design["rows"]), row_ys[0],
                  max(row[0] + row[2] for row in design["rows"]), row_ys[-1] + row_ys[1] - row_ys[0])
    top.shapes(core_layer).insert(core)

    # mark the pins on their edges
    mark = round(PIN_MARK_LENGTH * scale)
    half = round(PIN_MARK_WIDTH * scale / 2)
    pin_layers = {}
    groups = defaultdict(list)
    for pin, (x, y) in design["pins"].items():
        for index, (edge, pattern, _) in enumerate(PIN_GROUPS):
            if re.fullmatch(pattern, pin):
                groups[index].append((x, y))
                break
        else:
            raise SystemExit(f"unit_picture: pin {pin} belongs to no group")
    for index, (edge, pattern, unit) in enumerate(PIN_GROUPS):
        points = groups[index]
        if not points:
            raise SystemExit(f"unit_picture: no pins match {pattern}")
        pin_layers[index] = layout.layer(70 + index, 0)
        for x, y in points:
            box = {"west": db.Box(die_x0 - mark, y - half, die_x0, y + half),
                   "east": db.Box(die_x1, y - half, die_x1 + mark, y + half),
                   "south": db.Box(x - half, die_y0 - mark, x + half, die_y0),
                   "north": db.Box(x - half, die_y1, x + half, die_y1 + mark)}[edge]
            top.shapes(pin_layers[index]).insert(box)

    # label each edge at the middle of its pins
    offset = mark + round(1.2 * LABEL_HEIGHT * scale)
    for edge, label in EDGE_LABELS.items():
        points = sorted(point for index, (side, _, _) in enumerate(PIN_GROUPS) if side == edge for point in groups[index])
        middle_x = sorted(x for x, _ in points)[len(points) // 2]
        middle_y = sorted(y for _, y in points)[len(points) // 2]
        position = {"west": (die_x0 - offset, middle_y, 90), "east": (die_x1 + offset, middle_y, 270),
                    "south": (middle_x, die_y0 - offset, 0), "north": (middle_x, die_y1 + offset, 0)}[edge]
        top.shapes(text_layer).insert(label_region(label, LABEL_HEIGHT, position[0], position[1], scale, angle=position[2]))
        print(f"unit_picture: {len(points)} pins on the {edge} edge, {label}")

    # tag each PE row where its cells are densest
    tag_layer = layout.layer(80, 0)
    tag_bin = round(TAG_BIN * scale)
    for row in range(PE_ROWS):
        density = defaultdict(int)
        for name, (master, x, y, orientation) in cells.items():
            if units[name] == f"row{row}":
                density[(x // tag_bin, y // tag_bin)] += 1
        column, line = max(sorted(density), key=density.get)
        x, y = column * tag_bin + tag_bin // 2, line * tag_bin + tag_bin // 2
        tag = label_region(f"row {row}", LEGEND_TEXT_HEIGHT, x, y, scale)
        top.shapes(tag_layer).insert(tag.bbox().enlarged(round(0.6 * scale)))
        top.shapes(text_layer).insert(tag)

    # draw the spare cells by kind and frame each cluster
    legend_layers = {"macro": macro_layer}
    extra_styles = []
    if spares:
        legend_layers["spare"] = layout.layer(90, 0)
        legend_layers["spare_flop"] = layout.layer(91, 0)
        cluster_layer = layout.layer(92, 0)
        spare_growth = round(SPARE_GROWTH * scale)
        frame = round(CLUSTER_FRAME * scale)
        macro_boxes = [placed_box(component, macros, scale) for component in blocks.values()]
        titles = {key: title for key, title, _ in UNITS}
        titles[None] = "no unit"

        # index the unit cells by area, for each cluster's surroundings
        bin_size = round(SURROUNDING_RADIUS * scale)
        bins = defaultdict(list)
        for name, (master, x, y, orientation) in cells.items():
            bins[(x // bin_size, y // bin_size)].append((x, y, units[name]))

        print("unit_picture: spare clusters, with the unit of most cells within "
              f"{SURROUNDING_RADIUS:.0f} um and the gap to the nearest SRAM")
        for cluster in sorted(clusters):
            region = {"spare": db.Region(), "spare_flop": db.Region()}
            for name in clusters[cluster]:
                kind = "spare_flop" if spares[name][1] == SPARE_FLOP_KIND else "spare"
                region[kind].insert(placed_box(design["components"][name], macros, scale))
            for kind, shapes in region.items():
                top.shapes(legend_layers[kind]).insert(shapes.sized(spare_growth).merged())
            bound = (region["spare"] + region["spare_flop"]).bbox()
            top.shapes(cluster_layer).insert(bound.enlarged(frame))

            # report the cluster's place
            centre_x, centre_y = bound.center().x, bound.center().y
            near = defaultdict(int)
            for column in range(centre_x // bin_size - 1, centre_x // bin_size + 2):
                for line in range(centre_y // bin_size - 1, centre_y // bin_size + 2):
                    for x, y, unit in bins[(column, line)]:
                        if (x - centre_x) ** 2 + (y - centre_y) ** 2 <= bin_size ** 2:
                            near[unit] += 1
            among = max(sorted(near, key=str), key=near.get) if near else "nothing"
            gap = min(max(box.left - bound.right, bound.left - box.right, box.bottom - bound.top,
                          bound.bottom - box.top, 0) for box in macro_boxes) / scale
            cluster_flops = sum(1 for name in clusters[cluster] if spares[name][1] == SPARE_FLOP_KIND)
            print(f"unit_picture:   {cluster:14s} {len(clusters[cluster]):3d} cells, {cluster_flops} flops, "
                  f"centre ({centre_x / scale:5.1f}, {centre_y / scale:5.1f}) um, "
                  f"{bound.width() / scale:4.1f} x {bound.height() / scale:4.1f} um, "
                  f"among {titles.get(among, among)}, {gap:.1f} um from an SRAM")
        extra_styles += [(legend_layers["spare"], SPARE_GATE_COLOUR, SPARE_GATE_COLOUR, 0),
                         (legend_layers["spare_flop"], SPARE_FLOP_COLOUR, SPARE_FLOP_COLOUR, 0),
                         (cluster_layer, SPARE_GATE_COLOUR, None, 1)]

    # draw the marked nets' wiring over a dark halo, so that it shows on every unit's colour
    if marked_nets:
        legend_layers["halo"] = layout.layer(94, 0)
        legend_layers["net"] = layout.layer(95, 0)
        width = round(NET_WIDTH * scale)
        via = round(VIA_SIZE * scale) // 2
        wires = db.Region()
        for segments, vias, patches in wiring.values():
            for layer, start_point, end_point in segments:
                path = db.Path([db.Point(*start_point), db.Point(*end_point)], width, width // 2, width // 2)
                wires.insert(path.polygon())
            for name, (x, y) in vias:
                wires.insert(db.Box(x - via, y - via, x + via, y + via))
            for layer, box in patches:
                wires.insert(box.enlarged(width // 2))
        wires.merge()
        top.shapes(legend_layers["halo"]).insert(wires.sized(round(NET_HALO * scale)))
        top.shapes(legend_layers["net"]).insert(wires)
        extra_styles += [(legend_layers["halo"], HALO_COLOUR, HALO_COLOUR, 0),
                         (legend_layers["net"], PATCH_COLOUR, PATCH_COLOUR, 0)]

    # mark the spares in use
    if used or marked_nets:
        legend_layers["used"] = layout.layer(96, 0)
        used_growth = round(USED_SPARE_GROWTH * scale)
        for name in sorted(used):
            box = placed_box(design["components"][name], macros, scale)
            top.shapes(legend_layers["used"]).insert(box.enlarged(used_growth))
        extra_styles.append((legend_layers["used"], HALO_COLOUR, PATCH_COLOUR, 1))

    # add the legend below the die
    legend_top = die_y0 - round((MARGIN + 1.0) * scale)
    swatch = round(LEGEND_TEXT_HEIGHT * scale)
    entries = [("row", "PE rows 0 to 7")] + [(key, title) for key, title, _ in UNITS if not key.startswith("row")]
    entries.append(("macro", "SRAM macro"))
    if counts[None]:
        entries.append((None, "not traced to a unit"))
    if spares:
        entries += [("spare", f"spare cells ({len(spares)})"), ("spare_flop", f"spare flops ({flops} of {len(spares)})")]
    if marked_nets:
        entries.append(("net", f"patched nets ({len(marked_nets)})"))
    if "used" in legend_layers:
        entries.append(("used", f"spares in use ({len(used)})"))
    columns = 3
    column_width = (die_x1 - die_x0) // columns
    for index, (key, title) in enumerate(entries):
        x = die_x0 + (index % columns) * column_width
        y = legend_top - (index // columns) * round(1.9 * LEGEND_TEXT_HEIGHT * scale)
        if key == "row":
            step = swatch // 2
            for row in range(PE_ROWS):
                top.shapes(layers[f"row{row}"]).insert(db.Box(x + row * step, y - swatch, x + (row + 1) * step, y))
            text_x = x + PE_ROWS * step + swatch // 2
        elif key == "net":
            top.shapes(legend_layers["halo"]).insert(db.Box(x, y - swatch, x + 2 * swatch, y))
            inner = db.Box(x, y - swatch, x + 2 * swatch, y).enlarged(-round(NET_HALO * scale))
            top.shapes(legend_layers["net"]).insert(inner)
            text_x = x + 2 * swatch + swatch // 2
        else:
            top.shapes(legend_layers.get(key, layers.get(key))).insert(db.Box(x, y - swatch, x + 2 * swatch, y))
            text_x = x + 2 * swatch + swatch // 2
        top.shapes(text_layer).insert(label_region(title, LEGEND_TEXT_HEIGHT, text_x, y - swatch // 2, scale, anchor="left"))

    # render offscreen
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # Layers later in the list are drawn over earlier ones.
    styles = [(layers[None], UNASSIGNED_COLOUR, UNASSIGNED_COLOUR, 0), (layers["buffer"], UNIT_COLOURS["buffer"], UNIT_COLOURS["buffer"], 0)]
    styles += [(layers[key], "#ffffff", value, 1) for key, _, value in UNITS if key != "buffer"]
    styles += [(macro_layer, OUTLINE_COLOUR, MACRO_COLOUR, 1), (core_layer, CORE_COLOUR, None, 1), (outline_layer, OUTLINE_COLOUR, None, 2)]
    styles += [(pin_layers[index], UNIT_COLOURS.get(unit, TEXT_COLOUR), UNIT_COLOURS.get(unit, TEXT_COLOUR), 0)
               for index, (_, _, unit) in enumerate(PIN_GROUPS)]
    styles += extra_styles
    styles += [(tag_layer, OUTLINE_COLOUR, "#ffffff", 1), (text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)]
    for layer, frame, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour(frame)
        properties.width = width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = colour(fill)
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # save at the README width
    margin = round(MARGIN * scale)
    rows = (len(entries) + columns - 1) // columns
    area = db.DBox(layout.dbu * (die_x0 - margin), layout.dbu * (legend_top - rows * 1.9 * LEGEND_TEXT_HEIGHT * scale - scale),
                   layout.dbu * (die_x1 + margin), layout.dbu * (die_y1 + margin))
    height = round(IMAGE_WIDTH * area.height() / area.width())
    view.save_image_with_options(arguments.output, IMAGE_WIDTH, height, 0, 3, 0, area, False)
    source = arguments.def_file
    if arguments.mark_nets:
        source += f", nets of {arguments.mark_nets}"
    if arguments.mark_cells:
        source += f", cells of {arguments.mark_cells}"
    stamp_png(arguments.output, f"Drawn by scripts/unit_picture.py from {source}")
    print(f"unit_picture: wrote {arguments.output}, {IMAGE_WIDTH} x {height} px ({time.monotonic() - start:.1f} s)")


if __name__ == "__main__":
    sys.exit(main())
