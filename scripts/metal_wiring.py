"""Wiring geometry of a metal-only change"""

import re
from collections import defaultdict

NUMBER = re.compile(r"^-?\d+$")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
WIRING_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class WiringError(Exception):
    pass


# Library views: routing layers, vias and cell pins


class Library:
    """Routing layers, vias and macro pins of the LEF files, in microns"""

    def __init__(self, paths):
        self.routing_layers = []
        self.cut_layers = []
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)
        if not self.routing_layers:
            raise WiringError("the LEF files define no routing layer")

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise WiringError(f"cannot read {path}: {error}")
        self.tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
        self.path = path
        self.index = 0
        while self.index < len(self.tokens):
            token = self.tokens[self.index]
            if token in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE"):
                name = self.tokens[self.index + 1]
                self.index += 2
                {"LAYER": self.read_layer, "VIA": self.read_via, "MACRO": self.read_macro}.get(
                    token, self.skip_block)(name)
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                self.index += 1
                self.skip_block(token)
            elif token == "END" and self.tokens[self.index + 1] == "LIBRARY":
                break
            else:
                self.statement()

    def statement(self):
        """Tokens up to the next semicolon, which is passed over"""
        start = self.index
        while self.index < len(self.tokens) and self.tokens[self.index] != ";":
            self.index += 1
        if self.index == len(self.tokens):
            raise WiringError(f"{self.path}: statement without end: {' '.join(self.tokens[start:start + 6])}")
        self.index += 1
        return self.tokens[start:self.index - 1]

    def at_end(self, name):
        if self.tokens[self.index] != "END":
            return False
        if name is not None and self.tokens[self.index + 1] != name:
            raise WiringError(f"{self.path}: END {self.tokens[self.index + 1]} inside {name}")
        self.index += 2 if name is not None else 1
        return True

    def skip_block(self, name):
        while not self.at_end(name):
            self.statement()

    def read_layer(self, name):
        kind = None
        while not self.at_end(name):
            words = self.statement()
            if words[:1] == ["TYPE"]:
                kind = words[1]
            elif words[:1] == ["WIDTH"] and name not in self.width:
                self.width[name] = float(words[1])
            elif words[:1] == ["SPACING"] and len(words) == 2 and name not in self.spacing:
                self.spacing[name] = float(words[1])
        if kind == "ROUTING":
            self.routing_layers.append(name)
            if name not in self.width:
                raise WiringError(f"{self.path}: routing layer {name} has no width")
        elif kind == "CUT":
            self.cut_layers.append(name)

    def read_via(self, name):
        shapes = defaultdict(list)
        layer = None
        if self.tokens[self.index].upper() == "DEFAULT":
            self.index += 1
        while not self.at_end(name):
            words = self.statement()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
            elif words[:1] in (["POLYGON"], ["VIARULE"]):
                raise WiringError(f"{self.path}: via {name} has a {words[0]}, which is not read")
        self.vias[name] = dict(shapes)

    def read_macro(self, name):
        size = None
        origin = (0.0, 0.0)
        pins = {}
        while not self.at_end(name):
            token = self.tokens[self.index]
            if token == "PIN":
                pin = self.tokens[self.index + 1]
                self.index += 2
                pins[pin] = self.read_pin(pin)
            elif token == "OBS":
                self.index += 1
                while not self.at_end(None):
                    self.statement()
            else:
                words = self.statement()
                if words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                elif words[:1] == ["ORIGIN"]:
                    origin = (float(words[1]), float(words[2]))
        if size is None:
            raise WiringError(f"{self.path}: macro {name} has no size")
        self.macros[name] = (size, origin, pins)

    def read_pin(self, name):
        shapes = []
        while not self.at_end(name):
            if self.tokens[self.index] != "PORT":
                self.statement()
                continue
            self.index += 1
            layer = None
            while not self.at_end(None):
                words = self.statement()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    shapes.append((layer, tuple(float(value) for value in values)))
                elif words[:1] in (["POLYGON"], ["VIA"]):
                    raise WiringError(f"{self.path}: pin {name} has a {words[0]} in its port, which is not read")
        return shapes

    def layer_index(self, layer):
        return self.routing_layers.index(layer)


# Design: units, placed pins, via definitions and non-default rules of a DEF


class Design:
    """What the wiring needs from a DEF, read from the splice's DEF object"""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.units = None
        for line in layout.lines[:200]:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.units = int(match.group(1))
                break
        if self.units is None:
            raise WiringError(f"{layout.path} has no UNITS DISTANCE MICRONS")
        self.components = layout.read_entries("COMPONENTS") if "COMPONENTS" in layout.sections else {}
        self.ports = layout.read_entries("PINS") if "PINS" in layout.sections else {}
        self.vias = {}
        for name, shapes in library.vias.items():
            self.vias[name] = {layer: [self.scaled(rect) for rect in rects] for layer, rects in shapes.items()}
        for name, text in layout.vias.items():
            self.vias[name] = self.read_via(name, text)
        self.rules = self.read_rules()

    def scaled(self, rect):
        return tuple(round(value * self.units) for value in rect)

    def read_via(self, name, text):
        tokens = text.replace(";", " ").split()[2:]
        values = {}
        shapes = defaultdict(list)
        index = 0
        while index < len(tokens):
            if tokens[index] != "+":
                raise WiringError(f"via {name}: unparsed definition at {tokens[index]}")
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                numbers = [tokens[index + 4], tokens[index + 5], tokens[index + 8], tokens[index + 9]]
                shapes[layer].append(tuple(int(value) for value in numbers))
                index += 11
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[key]
                values[key] = tokens[index + 2:index + 2 + count]
                index += 2 + count
            else:
                raise WiringError(f"via {name}: {key} in its definition is not read")
        if values:
            if set(values) != {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
                raise WiringError(f"via {name}: incomplete via rule parameters")
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values["ROWCOL"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = values["LAYERS"]
            shapes[bottom].append((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
            shapes[top].append((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
            shapes[cut].append((-half_x, -half_y, half_x, half_y))
        return dict(shapes)

    def read_rules(self):
        """Width and spacing of each non-default rule by layer, in database units"""
        rules = {}
        lines = self.layout.lines
        start = next((number for number, line in enumerate(lines) if line.startswith("NONDEFAULTRULES ")), None)
        if start is None:
            return rules
        name = None
        for number in range(start + 1, len(lines)):
            words = lines[number].split()
            if words == ["END", "NONDEFAULTRULES"]:
                return rules
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"]:
                if words[3] != "WIDTH" or words[5] != "SPACING" or len(words) != 7:
                    raise WiringError(f"{self.layout.path}:{number + 1}: unparsed rule line")
                rules[name][words[2]] = (int(words[4]), int(words[6]))
            elif words and words != [";"] and words[:2] != ["+", "HARDSPACING"]:
                raise WiringError(f"{self.layout.path}:{number + 1}: unparsed rule line")
        raise WiringError(f"{self.layout.path}: NONDEFAULTRULES has no end")

    def via_layers(self, name):
        """Bottom and top routing layer of a via"""
        if name not in self.vias:
            raise WiringError(f"via {name} is defined nowhere")
        layers = sorted((layer for layer in self.vias[name] if layer in self.library.routing_layers),
                        key=self.library.layer_index)
        if len(layers) != 2:
            raise WiringError(f"via {name} does not join two routing layers")
        return layers

    def via_cut(self, name):
        cuts = [layer for layer in self.vias[name] if layer in self.library.cut_layers]
        if len(cuts) != 1:
            raise WiringError(f"via {name} has {len(cuts)} cut layers")
        return cuts[0]

    def default_width(self, layer):
        return round(self.library.width[layer] * self.units)

    def pin_shapes(self, instance, pin):
        """Shapes of a placed pin, as (layer, box) in database units"""
        if instance == "PIN":
            return self.port_shapes(pin)
        if instance not in self.components:
            raise WiringError(f"component {instance} is not in {self.layout.path}")
        words = self.components[instance].split()
        try:
            master = words[2]
            status = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = int(words[status + 2]), int(words[status + 3])
            orientation = words[status + 5]
        except (ValueError, IndexError):
            raise WiringError(f"component {instance}: unparsed placement")
        if master not in self.library.macros:
            raise WiringError(f"master {master} of {instance} is in no LEF file")
        (width, height), (origin_x, origin_y), pins = self.library.macros[master]
        if pin not in pins:
            raise WiringError(f"master {master} has no pin {pin}")
        width, height = round(width * self.units), round(height * self.units)
        shapes = []
        for layer, rect in pins[pin]:
            x1, y1, x2, y2 = (round(value * self.units) for value in rect)
            x1, x2 = x1 + round(origin_x * self.units), x2 + round(origin_x * self.units)
            y1, y2 = y1 + round(origin_y * self.units), y2 + round(origin_y * self.units)
            if orientation == "N":
                box = (x1, y1, x2, y2)
            elif orientation == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orientation == "FN":
                box = (width - x2, y1, width - x1, y2)
            elif orientation == "FS":
                box = (x1, height - y2, x2, height - y1)
            else:
                raise WiringError(f"component {instance}: orientation {orientation} is not read")
            shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        return shapes

    def port_shapes(self, name):
        if name not in self.ports:
            raise WiringError(f"port {name} is not in {self.layout.path}")
        tokens = self.ports[name].replace(";", " ").split()
        layers = []
        place = None
        for index, token in enumerate(tokens):
            if token == "LAYER":
                numbers = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
                layers.append((tokens[index + 1], tuple(int(value) for value in numbers)))
            elif token in ("PLACED", "FIXED"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token in ("POLYGON", "VIA"):
                raise WiringError(f"port {name}: {token} is not read")
        if place is None or place[2] != "N" or tokens.count("PORT") > 1:
            raise WiringError(f"port {name}: unparsed placement")
        return [(layer, (x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1]))
                for layer, (x1, y1, x2, y2) in layers]


# Net entries: header lines and wiring paths


class Path:
    """One wiring statement: its line, layer, rule and elements"""

    def __init__(self, line, first):
        self.line = line
        self.kind = None
        words = line.split()
        if first:
            if words[0] != "+" or words[1] not in WIRING_TYPES:
                raise WiringError(f"unparsed wiring line: {line.strip()[:80]}")
            self.kind = words[1]
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            raise WiringError(f"unparsed wiring line: {line.strip()[:80]}")
        self.layer = words[0]
        self.taper = None
        index = 1
        if words[index:index + 1] == ["TAPER"]:
            self.taper = "TAPER"
            index += 1
        elif words[index:index + 1] == ["TAPERRULE"]:
            self.taper = "TAPERRULE " + words[index + 1]
            index += 2
        self.words = words[index:]


class Element:
    """A wire segment, a via or a patch of one path"""

    def __init__(self, kind, layer, points, path, via=None, rect=None, extensions=(None, None)):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.path = path
        self.via = via
        self.rect = rect
        self.extensions = extensions

    def length(self):
        if self.kind != "segment":
            return 0
        (x1, y1), (x2, y2) = self.points
        return abs(x2 - x1) + abs(y2 - y1)


def read_path_elements(path, design, net):
    """Elements of a path, each point as it follows the previous one"""
    elements = []
    layer = path.layer
    point = None
    extension = None
    words = path.words
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise WiringError(f"net {net}: unparsed point in {path.line.strip()[:80]}")
            if point is None and "*" in values[:2]:
                raise WiringError(f"net {net}: first point repeats a coordinate: {path.line.strip()[:80]}")
            coordinates = []
            for number, value in enumerate(values[:2]):
                if value == "*":
                    coordinates.append(point[number])
                elif NUMBER.match(value):
                    coordinates.append(int(value))
                else:
                    raise WiringError(f"net {net}: unparsed point in {path.line.strip()[:80]}")
            new_extension = int(values[2]) if len(values) == 3 else None
            new_point = tuple(coordinates)
            if point is not None:
                if new_point[0] != point[0] and new_point[1] != point[1]:
                    raise WiringError(f"net {net}: diagonal segment in {path.line.strip()[:80]}")
                elements.append(Element("segment", layer, (point, new_point), path,
                                        extensions=(extension, new_extension)))
            point = new_point
            extension = new_extension
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                raise WiringError(f"net {net}: unparsed patch in {path.line.strip()[:80]}")
            rect = tuple(int(value) for value in words[index + 2:index + 6])
            elements.append(Element("patch", layer, (point,), path, rect=rect))
            index += 7
        elif word in ("MASK", "STYLE", "VIRTUAL"):
            raise WiringError(f"net {net}: {word} in its wiring is not read")
        else:
            if point is None:
                raise WiringError(f"net {net}: via before a point in {path.line.strip()[:80]}")
            bottom, top = design.via_layers(word)
            if layer not in (bottom, top):
                raise WiringError(f"net {net}: via {word} does not land on {layer}")
            elements.append(Element("via", layer, (point,), path, via=word))
            layer = top if layer == bottom else bottom
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] != "N":
                    raise WiringError(f"net {net}: rotated via in {path.line.strip()[:80]}")
                index += 1
    if not elements:
        raise WiringError(f"net {net}: path without a segment, via or patch: {path.line.strip()[:80]}")
    return elements


class Net:
    """A NETS entry as its header lines and its wiring paths"""

    def __init__(self, name, text, design):
        self.name = name
        lines = text.splitlines(keepends=True)
        last = lines[-1].rstrip()
        if not last.endswith(";"):
            raise WiringError(f"net {name}: entry does not end with a semicolon")
        lines[-1] = last[:-1].rstrip() + ("\n" if lines[-1].endswith("\n") else "")
        self.header = []
        self.paths = []
        for line in lines:
            stripped = line.strip()
            starts_wiring = stripped.startswith("NEW ") or any(
                stripped.startswith(f"+ {kind} ") for kind in WIRING_TYPES)
            if not self.paths and not starts_wiring:
                self.header.append(line)
            elif starts_wiring:
                self.paths.append(Path(line, not self.paths))
            else:
                raise WiringError(f"net {name}: unparsed line after its wiring: {stripped[:80]}")
        if not self.header or not self.header[0].lstrip().startswith(f"- {name} "):
            raise WiringError(f"net {name}: unparsed entry")
        kinds = {path.kind for path in self.paths if path.kind}
        if len(kinds) > 1:
            raise WiringError(f"net {name}: wiring of several kinds")
        self.kind = kinds.pop() if kinds else "ROUTED"
        self.rule = None
        header_words = " ".join(self.header).split()
        if "NONDEFAULTRULE" in header_words:
            self.rule = header_words[header_words.index("NONDEFAULTRULE") + 1]
        self.elements = []
        for path in self.paths:
            path.elements = read_path_elements(path, design, name)
            self.elements.extend(path.elements)

    def text(self, wiring):
        """The entry with the given wiring lines"""
        lines = list(self.header)
        for number, line in enumerate(wiring):
            lines.append(first_wiring_line(line, self.kind) if number == 0 else next_wiring_line(line))
        lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
        return "".join(lines)


def first_wiring_line(line, kind):
    indent = line[:len(line) - len(line.lstrip())]
    words = line.lstrip()
    if words.startswith("NEW "):
        return f"{indent}+ {kind} {words[4:]}"
    return line


def next_wiring_line(line):
    indent = line[:len(line) - len(line.lstrip())]
    words = line.lstrip()
    for kind in WIRING_TYPES:
        if words.startswith(f"+ {kind} "):
            return f"{indent}NEW {words[len(kind) + 3:]}"
    return line


def path_line(indent, layer, taper, body):
    prefix = f"{layer} {taper} " if taper else f"{layer} "
    return f"{indent}NEW {prefix}{body}\n"


def point_text(point, previous=None, extension=None):
    x, y = point
    if previous is not None:
        x = "*" if point[0] == previous[0] else x
        y = "*" if point[1] == previous[1] else y
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


# Shapes and lengths


def element_boxes(element, design, width=None):
    """Metal boxes of an element by layer, in database units"""
    if element.kind == "segment":
        half = (width if width is not None else design.default_width(element.layer)) / 2
        (x1, y1), (x2, y2) = element.points
        start_extension = element.extensions[0] if element.extensions[0] is not None else half
        end_extension = element.extensions[1] if element.extensions[1] is not None else half
        if x1 == x2:
            low, high = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
            return [(element.layer, (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high))]
        low, high = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
        return [(element.layer, (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half))]
    x, y = element.points[0]
    if element.kind == "patch":
        dx1, dy1, dx2, dy2 = element.rect
        return [(element.layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    return [(layer, (x + x1, y + y1, x + x2, y + y2))
            for layer, rects in design.vias[element.via].items() if layer in design.library.routing_layers
            for x1, y1, x2, y2 in rects]


def gap(first, second):
    """Distance between two boxes along the axis that parts them most, negative where they overlap"""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def overlaps(first, second):
    """Boxes that share area, not just an edge"""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def uncovered(box, covers):
    """Parts of a box that no cover holds"""
    pieces = [box]
    for cover in covers:
        next_pieces = []
        for x1, y1, x2, y2 in pieces:
            if not overlaps((x1, y1, x2, y2), cover):
                next_pieces.append((x1, y1, x2, y2))
                continue
            cx1, cy1, cx2, cy2 = max(x1, cover[0]), max(y1, cover[1]), min(x2, cover[2]), min(y2, cover[3])
            if y1 < cy1:
                next_pieces.append((x1, y1, x2, cy1))
            if cy2 < y2:
                next_pieces.append((x1, cy2, x2, y2))
            if x1 < cx1:
                next_pieces.append((x1, cy1, cx1, cy2))
            if cx2 < x2:
                next_pieces.append((cx2, cy1, x2, cy2))
        pieces = next_pieces
    return pieces


class Figures:
    """Wire length by layer and vias by cut layer, in database units"""

    def __init__(self):
        self.length = defaultdict(int)
        self.vias = defaultdict(int)

    def add(self, element, design, length=None):
        if element.kind == "segment":
            self.length[element.layer] += element.length() if length is None else length
        elif element.kind == "via":
            self.vias[design.via_cut(element.via)] += 1

    def total(self):
        return sum(self.length.values())

    def merge(self, other):
        for layer, length in other.length.items():
            self.length[layer] += length
        for layer, count in other.vias.items():
            self.vias[layer] += count


# Pruning: the wiring as a graph of its path points


class Graph:
    """Path points of a net's wiring as nodes, its segment pieces and vias as edges"""

    def __init__(self, net, design):
        self.net = net
        self.nodes = set()
        for element in net.elements:
            for point in element.points:
                self.nodes.add((element.layer, point))
            if element.kind == "via":
                other = [layer for layer in design.via_layers(element.via) if layer != element.layer][0]
                self.nodes.add((other, element.points[0]))
        self.edges = []
        self.pieces = defaultdict(list)
        by_layer = defaultdict(list)
        for node in self.nodes:
            by_layer[node[0]].append(node[1])
        for number, element in enumerate(net.elements):
            if element.kind == "patch":
                continue
            if element.kind == "via":
                other = [layer for layer in design.via_layers(element.via) if layer != element.layer][0]
                self.add_edge(number, (element.layer, element.points[0]), (other, element.points[0]))
            else:
                # Split the segment at every point of the net that lies on it
                start, end = element.points
                vertical = start[0] == end[0]
                axis = 1 if vertical else 0
                low, high = sorted((start[axis], end[axis]))
                stops = sorted({point[axis] for point in by_layer[element.layer]
                                if point[1 - axis] == start[1 - axis] and low <= point[axis] <= high})
                for first, second in zip(stops, stops[1:]):
                    point_1 = (start[0], first) if vertical else (first, start[1])
                    point_2 = (start[0], second) if vertical else (second, start[1])
                    self.add_edge(number, (element.layer, point_1), (element.layer, point_2))
                if len(stops) == 1:
                    self.add_edge(number, (element.layer, start), (element.layer, end))
        self.adjacent = defaultdict(set)
        for edge, (number, first, second) in enumerate(self.edges):
            self.adjacent[first].add(edge)
            self.adjacent[second].add(edge)
        self.removed = set()
        self.gone = set()

    def add_edge(self, number, first, second):
        self.pieces[number].append(len(self.edges))
        self.edges.append((number, first, second))

    def live(self, node):
        return [edge for edge in self.adjacent[node] if edge not in self.removed]

    def components(self):
        """Connected nodes of the live wiring, as a mapping from node to a component number"""
        component = {}
        count = 0
        for node in self.nodes:
            if node in component or node in self.gone:
                continue
            stack = [node]
            component[node] = count
            while stack:
                current = stack.pop()
                for edge in self.live(current):
                    _, first, second = self.edges[edge]
                    other = second if first == current else first
                    if other not in component:
                        component[other] = count
                        stack.append(other)
            count += 1
        return component

    def prune(self, lost_nodes, kept_nodes):
        """Take off each piece of wiring that hangs from the paths between the kept pins and reaches a
        lost pin, back to the junction where it hangs; pieces that reach no pin stay"""
        stripped = set()
        queue = [node for node in self.nodes if node not in kept_nodes]
        while queue:
            node = queue.pop()
            if node in kept_nodes:
                continue
            edges = [edge for edge in self.adjacent[node] if edge not in stripped]
            if len(edges) > 1:
                continue
            for edge in edges:
                stripped.add(edge)
                _, first, second = self.edges[edge]
                queue.append(second if first == node else first)

        # Walk each hanging piece from its edges, stopping at the junctions with the kept paths
        def junction(node):
            return node in kept_nodes or any(edge not in stripped for edge in self.adjacent[node])

        seen = set()
        for start in stripped:
            if start in seen:
                continue
            piece = {start}
            nodes = set()
            stack = [start]
            while stack:
                edge = stack.pop()
                for node in self.edges[edge][1:]:
                    if node in nodes:
                        continue
                    nodes.add(node)
                    if junction(node):
                        continue
                    for other in self.adjacent[node]:
                        if other in stripped and other not in piece:
                            piece.add(other)
                            stack.append(other)
            seen |= piece
            if nodes & lost_nodes:
                self.removed |= piece
                self.gone |= {node for node in nodes if not junction(node)}
        self.gone |= {node for node in lost_nodes if not self.adjacent[node] and node not in kept_nodes}

    def kept_paths(self):
        """Wiring lines of the kept wiring: unchanged paths as they were, cut paths written anew"""
        lines = []
        removed_length = 0
        kept_elements = set()
        for number, element in enumerate(self.net.elements):
            if element.kind == "patch":
                if (element.layer, element.points[0]) not in self.gone:
                    kept_elements.add(number)
            elif all(edge not in self.removed for edge in self.pieces[number]):
                kept_elements.add(number)
        for path in self.net.paths:
            numbers = [self.net.elements.index(element) for element in path.elements]
            if all(number in kept_elements for number in numbers):
                lines.append(path.line)
                continue
            indent = path.line[:len(path.line) - len(path.line.lstrip())]
            for number in numbers:
                element = self.net.elements[number]
                if number in kept_elements:
                    lines.append(path_line(indent, element.layer, path.taper, self.element_body(element)))
                    continue
                if element.kind != "segment":
                    continue
                for start, end, length in self.kept_runs(number):
                    removed_length -= length
                    extension_1 = element.extensions[0] if start == element.points[0] else None
                    extension_2 = element.extensions[1] if end == element.points[1] else None
                    body = f"{point_text(start, None, extension_1)} {point_text(end, start, extension_2)}"
                    lines.append(path_line(indent, element.layer, path.taper, body))
                removed_length += element.length()
        return lines, kept_elements, removed_length

    def kept_runs(self, number):
        """Runs of the kept pieces of a cut segment, in the segment's own direction"""
        element = self.net.elements[number]
        start = element.points[0]
        pieces = []
        for edge in self.pieces[number]:
            if edge in self.removed:
                continue
            _, (_, first), (_, second) = self.edges[edge]
            distance_1 = abs(first[0] - start[0]) + abs(first[1] - start[1])
            distance_2 = abs(second[0] - start[0]) + abs(second[1] - start[1])
            if distance_1 > distance_2:
                first, second, distance_1, distance_2 = second, first, distance_2, distance_1
            pieces.append((distance_1, distance_2, first, second))
        runs = []
        for distance_1, distance_2, first, second in sorted(pieces):
            if runs and runs[-1][3] == distance_1:
                runs[-1] = (runs[-1][0], second, runs[-1][2], distance_2)
            else:
                runs.append((first, second, distance_1, distance_2))
        return [(first, second, distance_2 - distance_1) for first, second, distance_1, distance_2 in runs]

    @staticmethod
    def element_body(element):
        if element.kind == "segment":
            start, end = element.points
            return f"{point_text(start, None, element.extensions[0])} {point_text(end, start, element.extensions[1])}"
        if element.kind == "via":
            return f"{point_text(element.points[0])} {element.via}"
        return f"{point_text(element.points[0])} RECT ( {' '.join(str(value) for value in element.rect)} )"


def new_lines_off_kept(new_net, kept_net):
    """Wiring lines of a branch without the wire and vias that lie on the kept wiring, which the
    router draws where it enters the anchor, and the length left out"""
    kept_lines = defaultdict(list)
    kept_vias = set()
    for element in kept_net.elements:
        if element.kind == "segment":
            (x1, y1), (x2, y2) = element.points
            axis = 1 if x1 == x2 else 0
            kept_lines[(element.layer, axis, element.points[0][1 - axis])].append(
                tuple(sorted((element.points[0][axis], element.points[1][axis]))))
        elif element.kind == "via":
            kept_vias.add((element.layer, element.points[0], element.via))
    lines = []
    left_out = 0
    vias_left_out = 0
    for path in new_net.paths:
        segments = [element for element in path.elements if element.kind == "segment"]
        vias = [element for element in path.elements if element.kind == "via"]
        if len(path.elements) == 1 and vias and (vias[0].layer, vias[0].points[0], vias[0].via) in kept_vias:
            vias_left_out += 1
            continue
        if len(path.elements) != 1 or not segments:
            lines.append(path.line)
            continue
        element = segments[0]
        (x1, y1), (x2, y2) = element.points
        axis = 1 if x1 == x2 else 0
        fixed = element.points[0][1 - axis]
        low, high = sorted((element.points[0][axis], element.points[1][axis]))
        pieces = [(low, high)]
        for kept_low, kept_high in kept_lines.get((element.layer, axis, fixed), ()):
            next_pieces = []
            for start, end in pieces:
                if kept_high <= start or end <= kept_low:
                    next_pieces.append((start, end))
                    continue
                if start < kept_low:
                    next_pieces.append((start, kept_low))
                if kept_high < end:
                    next_pieces.append((kept_high, end))
            pieces = next_pieces
        if pieces == [(low, high)]:
            lines.append(path.line)
            continue
        left_out += (high - low) - sum(end - start for start, end in pieces)
        indent = path.line[:len(path.line) - len(path.line.lstrip())]
        for start, end in pieces:
            first = (fixed, start) if axis else (start, fixed)
            second = (fixed, end) if axis else (end, fixed)
            body = f"{point_text(first)} {point_text(second, first)}"
            lines.append(path_line(indent, element.layer, path.taper, body))
    return lines, left_out, vias_left_out


def pin_nodes(graph, shapes):
    """Nodes of the wiring that land inside a pin's shapes"""
    return {node for node in graph.nodes
            if any(layer == node[0] and inside(node[1], box) for layer, box in shapes)}
