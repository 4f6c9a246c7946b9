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


def read_lefs(paths):
    """Size and class of every LEF macro."""
    macros = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro["size"] is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros


def read_def(path):
    """Die, rows, placed components, signal pins and net connections of a DEF."""
    design = {"components": {}, "unplaced": [], "pins": {}, "nets": {}, "rows": []}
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
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            # keep a net's connections and skip its wires
            if section != "NETS" or not entry or "+" not in entry[-1]:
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
    return design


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
    arguments = parser.parse_args()
    start = time.monotonic()

    # read the design
    print(f"unit_picture: reading {len(arguments.lef)} LEFs")
    macros = read_lefs(arguments.lef)
    print(f"unit_picture: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    if design["unplaced"]:
        raise SystemExit(f"unit_picture: {len(design['unplaced'])} components are not placed, first {design['unplaced'][0]}")
    missing = sorted({master for master, *_ in design["components"].values() if master not in macros})
    if missing:
        raise SystemExit(f"unit_picture: no LEF for {', '.join(missing[:5])}")
    print(f"unit_picture: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(design['pins'])} pins ({time.monotonic() - start:.1f} s)")

    # sort components into macros, physical cells and logic
    blocks = {}
    cells = {}
    physical = 0
    for name, (master, x, y, orientation) in design["components"].items():
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks[name] = design["components"][name]
        elif kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP"):
            physical += 1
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

    # draw one layer per unit
    scale = design["scale"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("comal_mxu")
    layers = {}
    for number, (key, _, _) in enumerate(UNITS + [(None, "", "")]):
        layers[key] = layout.layer(number + 1, 0)
    regions = defaultdict(db.Region)
    for name, (master, x, y, orientation) in cells.items():
        width, height = (round(value * scale) for value in macros[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        regions[units[name]].insert(db.Box(x, y, x + width, y + height))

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

    # add the legend below the die
    legend_top = die_y0 - round((MARGIN + 1.0) * scale)
    swatch = round(LEGEND_TEXT_HEIGHT * scale)
    entries = [("row", "PE rows 0 to 7")] + [(key, title) for key, title, _ in UNITS if not key.startswith("row")]
    entries.append(("macro", "SRAM macro"))
    if counts[None]:
        entries.append((None, "not traced to a unit"))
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
        else:
            top.shapes(macro_layer if key == "macro" else layers[key]).insert(db.Box(x, y - swatch, x + 2 * swatch, y))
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
    stamp_png(arguments.output, f"Drawn by scripts/unit_picture.py from {arguments.def_file}")
    print(f"unit_picture: wrote {arguments.output}, {IMAGE_WIDTH} x {height} px ({time.monotonic() - start:.1f} s)")


if __name__ == "__main__":
    sys.exit(main())
