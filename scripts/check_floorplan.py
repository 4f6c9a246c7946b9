#!/usr/bin/env python3
# Comal-MXU floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# floorplan and scan targets of the specification, with the starting utilization of each level and
# whether its PE rows 0 to 3 must lie above the core's middle row edge and rows 4 to 7 below it
LEVELS = {
    "comal_mxu": {"utilization": 0.54, "row_halves": False},
    "comal_mxu_dense": {"utilization": 0.65, "row_halves": True},
    "comal_mxu_lp": {"utilization": 0.65, "row_halves": True},
    "comal_mxu_1100": {"utilization": 0.65, "row_halves": True},
    "comal_mxu_a0": {"utilization": 0.65, "row_halves": True},
    "comal_mxu_b0": {"utilization": 0.65, "row_halves": True, "a_master": "fakeram7_128x64", "pin_order": True},
}
ROW_PATTERN = re.compile(r"u_array\.g_row\\?\[(\d)\\?\]\.")
ROW_COUNT = 8
ASPECT_RATIO = 1.5
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
MACRO_HALO = 2.0
PIN_EDGES = [
    ("west", ["fill_*"]),
    ("east", ["res_*"]),
    ("north", ["scan_*"]),
    ("south", ["clk", "rst_n", "hclk", "hresetn", "h*"]),
]
CHAIN_CLOCKS = ["clk"] * 15 + ["hclk"]
SIGNAL_BOTTOM_LAYER = "M2"
FEED_MASTER = "fakeram_256x64"
SUM_MASTER = "fakeregfile_128x64"

ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def unescape(name):
    return name.replace("\\", "")


def tcl_glob(pattern, name):
    """Match a Tcl glob pattern, in which a backslash escapes the next character."""
    expression = ""
    index = 0
    while index < len(pattern):
        character = pattern[index]
        if character == "\\" and index + 1 < len(pattern):
            index += 1
            expression += re.escape(pattern[index])
        elif character == "*":
            expression += ".*"
        elif character == "?":
            expression += "."
        else:
            expression += re.escape(character)
        index += 1
    return re.fullmatch(expression, name, re.S) is not None


def read_settings(config):
    """Flow settings, printed by Tcl from the settings file."""
    script = f"""
source {{{config}}}
foreach name {{utilization aspect_ratio die_size macro_halo signal_layers clock_layers supply_top_layer
               scan_chains scan_in_port scan_out_port scan_enable_port}} {{
  puts "scalar\\t$name\\t[set $name]"
}}
foreach name {{cell_lefs macro_lefs}} {{
  foreach item [set $name] {{ puts "list\\t$name\\t$item" }}
}}
puts "list\\tcell_lefs\\t$tech_lef"
foreach name {{feed_banks sum_banks scan_chain_clocks scan_map}} {{
  dict for {{key value}} [set $name] {{ puts "dict\\t$name\\t$key\\t$value" }}
}}
foreach name {{feed_a_master pin_order_lef}} {{
  if {{[info exists $name]}} {{ puts "scalar\\t$name\\t[set $name]" }}
}}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"settings: tclsh failed on {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "scalar":
            settings[fields[1]] = fields[2]
        elif fields[0] == "list":
            settings.setdefault(fields[1], []).append(fields[2])
        elif fields[0] == "dict":
            settings.setdefault(fields[1], {})[fields[2]] = fields[3]
        else:
            raise SystemExit(f"settings: unexpected line {line!r}")
    return settings


def read_lefs(paths):
    """Size, class and pin directions and rectangles of every LEF macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT":
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                    in_port = False
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
    return macros


def read_def(path):
    """Die, components, pins and net connections of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "routed_layers": set()}
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / scale,
                                          "y": int(y) / scale, "orientation": orientation}
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", section):
        words = entry.split()
        if not words or "+ SPECIAL" in entry:
            continue
        pin = {"name": words[0], "net": re.search(r"\+ NET (\S+)", entry).group(1)}
        pin["direction"] = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if layer and placed:
            pin["layer"] = layer.group(1)
            pin["x"] = int(placed.group(1)) / scale
            pin["y"] = int(placed.group(2)) / scale
        design["pins"][pin["name"]] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r";\s*\n", section):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][match.group(1)] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, what, passed, detail=""):
        print(f"{'ok  ' if passed else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    return int(layer.lstrip("M"))


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(master, orientation):
    """Edge on which a macro's signal pins lie once placed."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.001:
                sides.add("west")
            elif x1 >= width - 0.001:
                sides.add("east")
            elif y0 <= 0.001:
                sides.add("south")
            elif y1 >= height - 0.001:
                sides.add("north")
    if len(sides) != 1:
        return None
    side = sides.pop()
    turns = {
        "N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FS": {"south": "north", "north": "south"}, "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }
    return turns[orientation].get(side, side)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the layout settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    report = Report()
    targets = LEVELS[arguments.level]
    utilization = targets["utilization"]

    print(f"check_floorplan: level {arguments.level}, reading {arguments.config}, {arguments.limits}")
    settings = read_settings(arguments.config)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macros = read_lefs(settings["cell_lefs"] + settings["macro_lefs"])
    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    components = design["components"]

    # settings against the targets
    top_layer = limits["routing"]["top_layer"]
    top_supply_layer = limits["routing"]["top_supply_layer"]
    report.check("settings: utilization", abs(float(settings["utilization"]) - utilization) < 1e-9, settings["utilization"])
    report.check("settings: aspect ratio", abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-9, settings["aspect_ratio"])
    report.check("settings: macro halo", float(settings["macro_halo"]) >= MACRO_HALO, settings["macro_halo"])
    for name in ("signal_layers", "clock_layers"):
        bottom, top = settings[name].split("-")
        report.check(f"settings: {name}", layer_number(bottom) >= layer_number(SIGNAL_BOTTOM_LAYER)
                     and top == top_layer, settings[name])
    report.check("settings: supply top layer", settings["supply_top_layer"] == top_supply_layer, settings["supply_top_layer"])
    chain_clocks = [clock for clock, count in settings["scan_chain_clocks"].items() for _ in range(int(count))]
    report.check("settings: scan chains", int(settings["scan_chains"]) == len(CHAIN_CLOCKS) and chain_clocks == CHAIN_CLOCKS,
                 f"{settings['scan_chains']} chains, {settings['scan_chain_clocks']}")

    # outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    report.check("outline: 1.5:1, wider than tall", width > height and abs(width / height - ASPECT_RATIO) < ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"{width:.3f} x {height:.3f} um")
    row_height = min(macros[c["master"]]["size"][1] for c in components.values() if macros[c["master"]]["class"] == "CORE WELLTAP")
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # utilization of the synthesized netlist
    netlist_area = 0.0
    with open(arguments.netlist) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", handle.read(), re.M):
            if match.group(1) in macros:
                netlist_area += macros[match.group(1)]["size"][0] * macros[match.group(1)]["size"][1]
    start = netlist_area / core_area
    if settings["die_size"]:
        report.check("utilization: synthesized area over the fixed core", start <= utilization + UTILIZATION_TOLERANCE, f"{100 * start:.1f}%")
    else:
        report.check("utilization: synthesized area over the core", abs(start - utilization) < UTILIZATION_TOLERANCE, f"{100 * start:.1f}%")
    placed_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                      for component in components.values() if component["master"] in macros)
    print(f"info utilization of the placed design: {100 * placed_area / core_area:.1f}%")

    # PE rows in their halves, each cell whole on its side of the middle row edge
    if targets["row_halves"]:
        rows = round((core_y1 - core_y0) / row_height)
        middle_y = core_y0 + (rows + 1) // 2 * row_height
        outside = [0] * ROW_COUNT
        counted = [0] * ROW_COUNT
        for name, component in components.items():
            match = ROW_PATTERN.match(name)
            if not match:
                continue
            row = int(match.group(1))
            x0, y0, x1, y1 = placed_box(component, macros)
            counted[row] += 1
            upper = row < ROW_COUNT // 2
            if (upper and y0 < middle_y - 1e-6) or (not upper and y1 > middle_y + 1e-6):
                outside[row] += 1
        for row in range(ROW_COUNT):
            side = "above" if row < ROW_COUNT // 2 else "below"
            report.check(f"rows: PE row {row} {side} y = {middle_y:.3f} um", counted[row] > 0 and outside[row] == 0,
                         f"{outside[row]} of {counted[row]} cells outside")

    # macros
    block_names = {name for name, component in components.items() if macros[component["master"]]["class"].startswith("BLOCK")}
    a_master = targets.get("a_master", FEED_MASTER)
    report.check("settings: A bank master", settings.get("feed_a_master", FEED_MASTER) == a_master,
                 settings.get("feed_a_master", FEED_MASTER))
    feed = sorted(name for name in block_names if components[name]["master"] in (FEED_MASTER, a_master))
    sums = sorted(name for name in block_names if components[name]["master"] == SUM_MASTER)
    report.check("macros: four feeder banks and four 128x64 register files",
                 len(feed) == 4 and len(sums) == 4 and len(block_names) == 8,
                 f"{len(feed)} and {len(sums)} of {len(block_names)}")
    boxes = {name: placed_box(components[name], macros) for name in block_names}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        inside = x0 >= core_x0 - 1e-6 and y0 >= core_y0 - 1e-6 and x1 <= core_x1 + 1e-6 and y1 <= core_y1 + 1e-6
        report.check(f"macros: {unescape(name)} fixed inside the core", inside and components[name]["status"] == "FIXED")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_HALO:
                report.check(f"macros: {unescape(first)} and {unescape(second)} apart by the halo", False, f"{gap:.2f} um")
    intruders = []
    for name, component in components.items():
        if name in block_names or component["status"] == "UNPLACED":
            continue
        x0, y0, x1, y1 = placed_box(component, macros)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if x1 > mx0 - MACRO_HALO and x0 < mx1 + MACRO_HALO and y1 > my0 - MACRO_HALO and y0 < my1 + MACRO_HALO:
                intruders.append(f"{unescape(name)} in the halo of {unescape(macro)}")
    report.check("macros: halos free of cells", not intruders, "; ".join(intruders[:5]))

    # feeder banks: two columns on the west edge, B above A, pins facing the channel
    def find(pattern, master):
        found = [name for name in block_names if components[name]["master"] == master and tcl_glob(pattern, unescape(name))]
        return found[0] if len(found) == 1 else None

    bank_masters = {"outer_top": FEED_MASTER, "inner_top": FEED_MASTER, "outer_bottom": a_master, "inner_bottom": a_master}
    banks = {role: find(pattern, bank_masters[role]) for role, pattern in settings["feed_banks"].items()}
    report.check("feeder banks: each found once", all(banks.values()), str({role: bool(name) for role, name in banks.items()}))
    if all(banks.values()):
        outer = [boxes[banks["outer_top"]], boxes[banks["outer_bottom"]]]
        inner = [boxes[banks["inner_top"]], boxes[banks["inner_bottom"]]]
        report.check("feeder banks: outer column on the west core edge", all(abs(box[0] - core_x0) < 0.06 for box in outer))
        report.check("feeder banks: inner column east of the outer one", all(i[0] > o[2] for i in inner for o in outer))
        report.check("feeder banks: B banks above A banks", boxes[banks["outer_top"]][1] > boxes[banks["outer_bottom"]][3]
                     and boxes[banks["inner_top"]][1] > boxes[banks["inner_bottom"]][3])
        for role, facing in (("outer_top", "east"), ("outer_bottom", "east"), ("inner_top", "west"), ("inner_bottom", "west")):
            component = components[banks[role]]
            side = pin_edge(macros[bank_masters[role]], component["orientation"])
            report.check(f"feeder banks: {role} pins face the channel", side == facing, f"{component['orientation']}, pins {side}")

        # A banks of the 128x64 put their pins twice as close, so their pin edges must not face each other.
        if a_master != FEED_MASTER:
            outer_a, inner_a = boxes[banks["outer_bottom"]], boxes[banks["inner_bottom"]]
            overlap = min(outer_a[3], inner_a[3]) - max(outer_a[1], inner_a[1])
            report.check("feeder banks: A bank pin edges do not face each other", overlap < 0,
                         f"{overlap:.2f} um of common height")

    # sum banks: pairs at the north-east and south-east corners, pins facing west
    pairs = {role: find(pattern, SUM_MASTER) for role, pattern in settings["sum_banks"].items()}
    report.check("sum banks: each found once", all(pairs.values()), str({role: bool(name) for role, name in pairs.items()}))
    if all(pairs.values()):
        # The floorplan moves a sum bank up to eight sites west, so that its pin edge lies on an M5 track.
        report.check("sum banks: east macros on the east core edge",
                     all(abs(boxes[pairs[role]][2] - core_x1) < 0.44 for role in ("north_east", "south_east")))
        report.check("sum banks: north pair in the north-east corner",
                     all(abs(boxes[pairs[role]][3] - core_y1) < 0.05 for role in ("north_west", "north_east")))
        report.check("sum banks: south pair in the south-east corner",
                     all(abs(boxes[pairs[role]][1] - core_y0) < 0.05 for role in ("south_west", "south_east")))
        for role, name in pairs.items():
            side = pin_edge(macros[SUM_MASTER], components[name]["orientation"])
            report.check(f"sum banks: {role} pins face west", side == "west", f"{components[name]['orientation']}, pins {side}")

    # pins on their edges, below the top routing layer
    misplaced = []
    for name, pin in design["pins"].items():
        plain = unescape(name)
        expected = next((edge for edge, patterns in PIN_EDGES if any(fnmatch.fnmatchcase(plain, p) for p in patterns)), None)
        if "x" not in pin:
            misplaced.append(f"{plain} unplaced")
            continue
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"], "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        actual = min(distances, key=distances.get)
        if expected is None or actual != expected or distances[actual] > 0.5:
            misplaced.append(f"{plain} on the {actual} edge, wanted {expected}")
        elif layer_number(pin["layer"]) > layer_number(top_layer):
            misplaced.append(f"{plain} on {pin['layer']}")
    report.check(f"pins: {len(design['pins'])} on their edges", not misplaced, "; ".join(misplaced[:5]))

    # pin order along each edge as in the reference view
    if targets.get("pin_order"):
        reference = read_lefs([settings["pin_order_lef"]])
        reference_macro = next(iter(reference.values()))
        reference_width, reference_height = reference_macro["size"]

        def edge_and_place(x, y, width, height):
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            edge = min(distances, key=distances.get)
            return edge, (y if edge in ("west", "east") else x)

        for edge_name in ("west", "east", "south", "north"):
            wanted, placed = [], []
            for name, pin in reference_macro["pins"].items():
                if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                    continue
                x0, y0, x1, y1 = pin["rects"][0]
                edge, place = edge_and_place((x0 + x1) / 2, (y0 + y1) / 2, reference_width, reference_height)
                if edge == edge_name:
                    wanted.append((place, name))
            for name, pin in design["pins"].items():
                if "x" not in pin:
                    continue
                edge, place = edge_and_place(pin["x"] - die_x0, pin["y"] - die_y0, width, height)
                if edge == edge_name:
                    placed.append((place, unescape(name)))
            wanted_order = [name for _, name in sorted(wanted)]
            placed_order = [name for _, name in sorted(placed)]
            first_difference = next((f"{a} where {b} was" for a, b in zip(placed_order, wanted_order) if a != b), "")
            report.check(f"pins: {edge_name} edge in the order of the reference view",
                         wanted_order == placed_order and len(set(place for place, _ in placed)) == len(placed),
                         f"{len(placed_order)} of {len(wanted_order)} pins" + (f", first {first_difference}" if first_difference else ""))

    # routing layers
    report.check("layers: supply grid tops out on the top supply layer",
                 max(map(layer_number, design["special_layers"]), default=0) == layer_number(top_supply_layer),
                 ", ".join(sorted(design["special_layers"], key=layer_number)))
    high = [layer for layer in design["routed_layers"] if layer_number(layer) > layer_number(top_layer)]
    report.check("layers: no signal wiring above the top layer", not high, ", ".join(high))

    # connections by pin
    pin_net = {}
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            pin_net[(instance, pin)] = net
            master = macros[components[instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def pins_of(name):
        return set(macros[components[name]["master"]]["pins"])

    flops = {name for name in components if {"CLK", "SI", "SE"} <= pins_of(name)}
    plain = [unescape(name) for name in components if {"CLK", "D"} <= pins_of(name) and "SI" not in pins_of(name)]
    report.check("scan: no plain flops left", not plain, ", ".join(plain[:5]))

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            inputs = [p for p, d in macros[components[instance]["master"]]["pins"].items() if d["direction"] == "INPUT" and d["use"] in ("SIGNAL", "CLOCK")]
            net = pin_net.get((instance, "CLK")) if "CLK" in inputs else (pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None)
        return None

    def fed_from_other_clock(flop, clock):
        pending = [pin_net.get((flop, "D"))]
        seen = set()
        while pending and len(seen) < 5000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            if instance in flops:
                if clock_of(instance) != clock:
                    return unescape(instance)
                continue
            master = macros[components[instance]["master"]]
            if master["class"].startswith("BLOCK"):
                continue
            pending.extend(pin_net.get((instance, p)) for p, d in master["pins"].items() if d["direction"] == "INPUT")
        return None

    def scan_successors(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for instance, pin in loads.get(net, []):
                if instance == "PIN" or pin == "SI":
                    found.append((instance, pin))
                elif depth < 8:
                    master = macros[components[instance]["master"]]
                    inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT"]
                    outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
                    if len(inputs) == 1 and len(outputs) == 1 and master["class"] == "CORE":
                        pending.append((pin_net.get((instance, outputs[0])), depth + 1))
        return found

    # scan chains from each scan input to its scan output
    stitched = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = f"{settings['scan_in_port']}[{index}]"
        scan_out = f"{settings['scan_out_port']}[{index}]"
        net = design["pins"].get(scan_in, {}).get("net")
        chain = []
        fault = ""
        while net is not None and not fault:
            successors = scan_successors(net)
            next_flops = [instance for instance, pin in successors if pin == "SI"]
            if ("PIN", scan_out) in successors and chain and not next_flops:
                break
            if len(next_flops) != 1:
                fault = f"{len(next_flops)} scan inputs on net {unescape(net)}"
                break
            flop = next_flops[0]
            if flop in stitched or flop in chain:
                fault = f"{unescape(flop)} stitched twice"
                break
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        else:
            fault = fault or "chain ends without its scan output"
        clocks = {clock_of(flop) for flop in chain}
        if not fault and clocks != {clock}:
            fault = f"clocks {sorted(map(str, clocks))}, wanted {clock}"
        if not fault:
            feeder = fed_from_other_clock(chain[-1], clock)
            if feeder:
                fault = f"ends on {unescape(chain[-1])}, fed from {feeder} of another clock"
        stitched.update(chain)
        report.check(f"scan: chain {index} from {scan_in} to {scan_out} on {clock}", not fault,
                     fault or f"{len(chain)} flops")
    report.check("scan: every scan flop on a chain", stitched == flops, f"{len(flops - stitched)} left off")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
