#!/usr/bin/env python3
# Comal-MXU power ratios

import argparse
import collections
import pathlib
import re
import sys

# the specification's limits, in percent of full-load standard-cell power
IDLE_LIMIT_PCT = 12.0
HALF_LIMIT_PCT = 60.0

# Activity must reach this share of the connected cell pins, clock pins included.
COVERAGE_LIMIT_PCT = 95.0

# An unknown value hides the toggles of its net, so a window may hold only this share of unknown net-time.
UNKNOWN_LIMIT_PCT = 5.0

# Parasitics must reach this share of the nets in full; names that stand for both a net and a cell, for one,
# leave a net's parasitics in part.
PARASITIC_LIMIT_PCT = 95.0

# The standard-cell sum of the instances must agree with the power report's own total to this share.
SUM_TOLERANCE = 0.002

WORKLOADS = ("idle", "half", "full")
FIGURE_PATTERN = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\S+)\s*$")
EFFICIENCY_PATTERN = re.compile(r"^FIGURE mac_efficiency_pct (\S+)\s*$")
BENCH_LINE_PATTERN = re.compile(r"^([0-9]+\.[0-9]+) ns: ")
SAIF_TOKEN_PATTERN = re.compile(r'\(|\)|"(?:[^"\\]|\\.)*"|(?:\\.|[^\s()\\"])+')
VERILOG_TOKEN_PATTERN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+|//[^\n]*|/\*.*?\*/|\S", re.S)
INSTANCE_NAME_PATTERN = re.compile(r"^[A-Za-z0-9_$.\[\]]+$")
TIMESCALE_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}


class CheckError(Exception):
    pass


def progress(text):
    print(f"power: {text}", flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Bench logs

def read_window(path):
    """Measurement window in ns from a complete bench run."""
    figures = {}
    passed = False
    for line in read_text(path).splitlines():
        if "BENCH FAIL" in line:
            raise CheckError(f"{path}: the bench failed: {line.strip()}")
        if line.strip() == "BENCH PASS":
            passed = True
        match = FIGURE_PATTERN.match(line)
        if not match:
            continue
        if match.group(1) in figures:
            raise CheckError(f"{path}: {match.group(1)} is printed twice")
        try:
            figures[match.group(1)] = float(match.group(2))
        except ValueError:
            raise CheckError(f"{path}: unreadable figure line: {line.strip()}")
    if not passed:
        raise CheckError(f"{path}: no BENCH PASS line, so the run did not pass")
    for name in ("window_start_ns", "window_end_ns"):
        if name not in figures:
            raise CheckError(f"{path}: no figure {name}")
    start = figures["window_start_ns"]
    end = figures["window_end_ns"]
    if not 0.0 <= start < end:
        raise CheckError(f"{path}: the window from {start} ns to {end} ns is empty or reversed")
    return start, end


def read_efficiency(path):
    """MAC efficiency in percent that a sustained run prints."""
    found = [EFFICIENCY_PATTERN.match(line) for line in read_text(path).splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} lines of mac_efficiency_pct, one expected")
    try:
        value = float(found[0].group(1))
    except ValueError:
        raise CheckError(f"{path}: unreadable mac_efficiency_pct {found[0].group(1)!r}")
    if not 0.0 < value <= 100.0:
        raise CheckError(f"{path}: mac_efficiency_pct {value} is out of range")
    return value


def print_window(args):
    start, end = read_window(args.log)
    if args.unit_ps <= 0:
        raise CheckError("the simulator's time unit must be positive")
    print(f"{round(start * 1000.0 / args.unit_ps)} {round(end * 1000.0 / args.unit_ps)}")


def bench_lines(path, end_ns):
    lines = []
    for line in read_text(path).splitlines():
        match = BENCH_LINE_PATTERN.match(line)
        if match and float(match.group(1)) < end_ns:
            lines.append(line.rstrip())
    return lines


# SAIF

def saif_tokens(text):
    return SAIF_TOKEN_PATTERN.findall(text)


def parse_saif(path):
    """Header and nested instances of a SAIF file."""
    tokens = saif_tokens(read_text(path))
    position = 0

    def parse_list():
        nonlocal position
        if position >= len(tokens) or tokens[position] != "(":
            raise CheckError(f"{path}: parse failure near token {position}")
        position += 1
        items = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == "(":
                items.append(parse_list())
            else:
                items.append(tokens[position])
                position += 1
        if position >= len(tokens):
            raise CheckError(f"{path}: unterminated list")
        position += 1
        return items

    tree = parse_list()
    if position != len(tokens):
        raise CheckError(f"{path}: text after the end of the SAIF file")
    if not tree or tree[0] != "SAIFILE":
        raise CheckError(f"{path}: not a SAIF file")
    header = {}
    instances = []
    for item in tree[1:]:
        if not isinstance(item, list) or not item:
            raise CheckError(f"{path}: unexpected item {item}")
        if item[0] == "INSTANCE":
            instances.append(item)
        else:
            header[item[0]] = item[1:]
    return header, instances


def saif_timescale_ps(header, path):
    words = "".join(header.get("TIMESCALE", []))
    match = re.fullmatch(r"([0-9]+)(fs|ps|ns|us)", words)
    if not match:
        raise CheckError(f"{path}: unreadable TIMESCALE {words!r}")
    return int(match.group(1)) * TIMESCALE_UNITS_PS[match.group(2)]


def saif_duration(header, path):
    try:
        return int(header["DURATION"][0])
    except (KeyError, IndexError, ValueError):
        raise CheckError(f"{path}: no DURATION")


def instance_parts(item):
    """Name, nets and child instances of one SAIF INSTANCE list."""
    rest = item[1:]
    if rest and not isinstance(rest[0], list) and rest[0].startswith('"'):
        rest = rest[1:]
    if not rest or isinstance(rest[0], list):
        raise CheckError("an INSTANCE without a name")
    name = unescape(rest[0])
    nets = {}
    children = []
    for entry in rest[1:]:
        if not isinstance(entry, list) or not entry:
            continue
        if entry[0] in ("NET", "PORT"):
            for net in entry[1:]:
                if not isinstance(net, list) or not net or isinstance(net[0], list):
                    raise CheckError(f"unreadable net entry in instance {name}")
                states = {}
                for state in net[1:]:
                    if not isinstance(state, list) or len(state) != 2:
                        raise CheckError(f"unreadable state of net {net[0]} in instance {name}")
                    try:
                        states[state[0]] = int(state[1])
                    except ValueError:
                        raise CheckError(f"unreadable count of net {net[0]} in instance {name}")
                for key in ("T0", "T1", "TC"):
                    if key not in states:
                        raise CheckError(f"net {net[0]} in instance {name} has no {key}")
                nets[unescape(net[0])] = states
        elif entry[0] == "INSTANCE":
            children.append(entry)
    return name, nets, children


def scope_nets(instances, scope, path):
    """Nets of the instance that the dotted scope names."""
    level = instances
    nets = None
    for part in scope.split("."):
        for item in level:
            name, nets, children = instance_parts(item)
            if name == part:
                level = children
                break
        else:
            raise CheckError(f"{path}: no instance {part} of the scope {scope}")
    return nets


# Netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []


def expand_range(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def parse_netlist(path):
    """Flat structural Verilog as the layout writes it: ports, wires and cell instances."""
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN_PATTERN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                raise CheckError(f"{path}: statement without ';' before endmodule")
        else:
            current.append(token)
    modules = [statement for statement in statements if statement and statement[0] == "module"]
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, but a flat netlist has one")
    aliases = {}

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    def connection(items, where):
        """Bit nets of one pin's connection, most significant first."""
        if not items:
            return []
        if items[0] == "{":
            if items[-1] != "}":
                raise CheckError(f"{path}: unreadable concatenation at {where}")
            bits = []
            group = []
            for token in items[1:-1] + [","]:
                if token == ",":
                    bits += connection(group, where)
                    group = []
                else:
                    group.append(token)
            return bits
        if len(items) == 1:
            token = items[0]
            if "'" in token:
                return [f"constant:{token}"]
            return [net_name(token)]
        if len(items) == 4 and items[1] == "[" and items[3] == "]":
            return [f"{net_name(items[0])}[{items[2]}]"]
        if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
            return expand_range(net_name(items[0]), int(items[2]), int(items[4]))
        raise CheckError(f"{path}: unreadable connection {' '.join(items)} at {where}")

    for statement in statements:
        keyword = statement[0] if statement else ""
        if keyword in ("module", "wire", ""):
            continue
        if keyword in ("input", "output", "inout"):
            body = statement[1:]
            names = [token for token in body if token not in (",",)]
            if names and names[0] == "[":
                first, last = int(names[1]), int(names[3])
                for name in names[5:]:
                    for bit in expand_range(net_name(name), first, last):
                        netlist.ports[bit] = keyword
            else:
                for name in names:
                    netlist.ports[net_name(name)] = keyword
            continue
        if keyword == "assign":
            if len(statement) < 4 or "=" not in statement:
                raise CheckError(f"{path}: unreadable assign {' '.join(statement)}")
            split = statement.index("=")
            left = connection(statement[1:split], "assign")
            right = connection(statement[split + 1:], "assign")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths {' '.join(statement)}")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise CheckError(f"{path}: unreadable statement {' '.join(statement[:8])}")
        master = statement[0]
        name = net_name(statement[1])
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise CheckError(f"{path}: unreadable pin list of {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if end >= len(body):
                    raise CheckError(f"{path}: unbalanced pin list of {name}")
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = connection(body[index + 3:end], name)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            index = end + 1
        netlist.instances.append((name, master, pins))

    # Follow assigns to the net that the simulation names
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        netlist.instances = [(name, master, {pin: resolve(net) for pin, net in pins.items()})
                             for name, master, pins in netlist.instances]
    return netlist


# Pin activity

def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_pin_activity(args):
    start_ns, end_ns = read_window(args.run_log)
    if args.window_log:
        complete = bench_lines(args.run_log, end_ns)
        windowed = bench_lines(args.window_log, end_ns)
        if complete != windowed:
            for first, second in zip(complete + [""], windowed + [""]):
                if first != second:
                    raise CheckError(f"the windowed run departs from the complete run: {second!r} against {first!r}")
        progress(f"windowed run repeats the complete run's {len(complete)} bench lines up to {end_ns} ns")

    # Nets of the design scope over the window
    header, instances = parse_saif(args.saif)
    timescale_ps = saif_timescale_ps(header, args.saif)
    duration = saif_duration(header, args.saif)
    window_ps = (end_ns - start_ns) * 1000.0
    if abs(duration * timescale_ps - window_ps) > max(1.0, timescale_ps):
        raise CheckError(f"{args.saif}: DURATION {duration * timescale_ps:.0f} ps is not the window "
                         f"of {window_ps:.0f} ps")
    nets = scope_nets(instances, args.scope, args.saif)
    progress(f"{args.saif}: {len(nets)} nets over {window_ps / 1000.0:.1f} ns from {start_ns} ns")

    # inputs that functional mode holds at 0
    for port in args.held_low:
        states = nets.get(port)
        if states is None:
            raise CheckError(f"{args.saif}: no activity of {port}, which must be held at 0")
        if states["T1"] != 0 or states["TC"] != 0 or states.get("TX", 0) != 0:
            raise CheckError(f"{port} is not held at 0 in the window (T1 {states['T1']}, TC {states['TC']})")

    # clocks run through the window with no unknown time
    for clock in args.clocks:
        states = nets.get(clock)
        if states is None or states["TC"] == 0 or states.get("TX", 0) != 0:
            raise CheckError(f"{args.saif}: clock {clock} does not run cleanly through the window")

    # unknown time over all nets of the window
    unknown_pct = 100.0 * sum(states.get("TX", 0) for states in nets.values()) / max(1, duration * len(nets))
    progress(f"unknown values hold {unknown_pct:.2f}% of the net-time of the window")
    if unknown_pct > UNKNOWN_LIMIT_PCT:
        raise CheckError(f"unknown values hold {unknown_pct:.2f}% of the net-time, over {UNKNOWN_LIMIT_PCT}%")

    netlist = parse_netlist(args.netlist)

    # Write each cell pin with the counts of its net
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(DESIGN )',
        '(PROGRAM_NAME "comal_mxu power_ratio.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(header['TIMESCALE'])})",
        f"(DURATION {duration})",
    ]
    scope_parts = args.scope.split(".")
    for part in scope_parts:
        lines.append(f"(INSTANCE {saif_name(part)}")

    def counts(net):
        if net.startswith("constant:"):
            value = net.split("'")[-1][-1]
            if value not in "01":
                return None
            high = duration if value == "1" else 0
            return {"T0": duration - high, "T1": high, "TX": 0, "TC": 0}
        return nets.get(net)

    def entry(name, states):
        return (f"({saif_name(name)} (T0 {states['T0']}) (T1 {states['T1']}) (TX {states.get('TX', 0)}) "
                f"(TC {states['TC']}))")

    lines.append("(NET")
    missing_ports = []
    for port in sorted(netlist.ports):
        states = nets.get(port)
        if states is None:
            missing_ports.append(port)
            continue
        lines.append(entry(port, states))
    lines.append(")")
    connected = 0
    covered = 0
    missing = collections.Counter()
    for name, master, pins in netlist.instances:
        if not pins:
            continue
        if not INSTANCE_NAME_PATTERN.match(name):
            raise CheckError(f"instance name {name} cannot be written into the activity file")
        entries = []
        for pin, net in sorted(pins.items()):
            connected += 1
            states = counts(net)
            if states is None:
                missing[master] += 1
                continue
            covered += 1
            entries.append(entry(pin, states))
        if entries:
            lines.append(f"(INSTANCE {saif_name(name)}")
            lines.append("(NET")
            lines += entries
            lines.append(")")
            lines.append(")")
    lines += [")"] * len(scope_parts)
    lines.append(")")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    coverage = 100.0 * covered / max(1, connected)
    progress(f"wrote {args.out}: {covered} of {connected} connected cell pins ({coverage:.2f}%), "
             f"{len(netlist.ports) - len(missing_ports)} of {len(netlist.ports)} ports")
    if missing:
        progress("pins without activity by cell: " + ", ".join(f"{master} {count}"
                                                                  for master, count in missing.most_common(8)))
    if missing_ports:
        raise CheckError(f"no activity of ports {' '.join(missing_ports[:8])}")
    if coverage < COVERAGE_LIMIT_PCT:
        raise CheckError(f"activity reaches {coverage:.2f}% of cell pins, below {COVERAGE_LIMIT_PCT}%")


# Power reports

FIGURE_KEYS = ("power_total_mw", "power_macro_mw", "stdcell_internal_mw", "stdcell_switching_mw",
               "stdcell_leakage_mw", "stdcell_total_mw", "report_total_mw", "activity_coverage_pct",
               "activity_annotated_pins", "activity_pins", "instances", "macros", "parasitic_nets",
               "parasitic_incomplete_nets")


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}: unreadable line {line!r}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            figures[words[0]] = words[1]
    for key in FIGURE_KEYS:
        if key not in figures:
            raise CheckError(f"{path}: no figure {key}")
        if not isinstance(figures[key], float):
            raise CheckError(f"{path}: figure {key} is not a number")
    return figures


def read_instances(path):
    powers = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if number == 1 and line.startswith("instance"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise CheckError(f"{path}:{number}: unreadable line")
        try:
            values = [float(value) for value in fields[3:7]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable power")
        powers[unescape(fields[0])] = (fields[1], fields[2] == "1", *values)
    if not powers:
        raise CheckError(f"{path}: no instances")
    return powers


def read_lef_directions(paths):
    """Signal pin directions of each cell and macro."""
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def pin_direction(directions, master, pin):
    table = directions.get(master)
    if table is None:
        return None
    base = pin.split("[")[0]
    return table.get(pin) or table.get(base)


def unit_of_register(name):
    """Unit of a register or named cell, from its RTL path."""
    patterns = [
        (r"^u_array\.g_row\[(\d+)\]", lambda match: f"array row {match.group(1)}"),
        (r"^g_rmw\[(\d+)\]", lambda match: f"sum unit {match.group(1)}"),
        (r"^u_feed\.", lambda match: "feeder"),
        (r"^u_drain\.", lambda match: "drain"),
        (r"^u_seq\.gate_enable", lambda match: "gate enables"),
        (r"^u_seq\.", lambda match: "sequencer"),
        (r"^u_regs\.", lambda match: "AHB slave"),
    ]
    for pattern, label in patterns:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return None


def classify_instances(netlist, directions, macro_masters):
    """Group of every instance: clock tree, the unit of a register, or the unit that a gate feeds."""
    drivers = {}
    loads = collections.defaultdict(list)
    masters = {}
    for name, master, pins in netlist.instances:
        masters[name] = master
        for pin, net in pins.items():
            direction = pin_direction(directions, master, pin)
            if direction is None:
                raise CheckError(f"no pin direction of {master}/{pin}")
            if direction == "OUTPUT":
                drivers.setdefault(net, (name, pin))
            else:
                loads[net].append((name, pin))
    outputs = collections.defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs[name].append(net)

    def is_register(master):
        return master.startswith(("SDF", "DFF", "DHL", "DLL"))

    groups = {}
    clock_ports = [port for port in ("clk", "hclk") if port in netlist.ports]

    # Clock tree: buffers, inverters and gates reached from the clock ports
    def is_clock_cell(master, pin):
        return master.startswith("ICG") and pin == "CLK" or master.startswith(("BUF", "INV", "HB", "CKINV"))

    children = {}
    order = []
    frontier = [(None, port) for port in clock_ports]
    seen = set(clock_ports)
    while frontier:
        parent, net = frontier.pop()
        for name, pin in loads.get(net, []):
            master = masters[name]
            if parent is not None:
                children.setdefault(parent, []).append(name)
            if is_clock_cell(master, pin) and name not in children:
                children[name] = []
                order.append(name)
                for output in outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        frontier.append((name, output))

    # Name a branch after the one unit that it clocks, else call it trunk
    def sink_unit(name):
        master = masters[name]
        if master in macro_masters:
            return "SRAM macros"
        return unit_of_register(name) or "top-level registers"

    branch_units = {}
    for name in reversed(order):
        units = set()
        for child in children.get(name, []):
            units |= branch_units.get(child, {sink_unit(child)})
        branch_units[name] = units
    for name in order:
        units = branch_units[name]
        if masters[name].startswith("ICG"):
            groups[name] = "clock gates"
        elif len(units) == 1:
            groups[name] = f"clock branch, {next(iter(units))}"
        else:
            groups[name] = "clock trunk"

    # Registers and named cells by their RTL path; physical cells apart
    for name, master, pins in netlist.instances:
        if name in groups:
            continue
        if master in macro_masters:
            groups[name] = "SRAM macros"
        elif not pins or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            groups[name] = "taps, fill and decap"
        elif master.startswith(("TIEHI", "TIELO")):
            groups[name] = "tie cells"
        elif name.startswith("scan_enable"):
            groups[name] = "scan enable tree"
        elif is_register(master):
            groups[name] = unit_of_register(name) or "top-level registers"

    # Other gates take the unit of the nearest register or macro that they feed
    sinks = collections.deque()
    for name, master, pins in netlist.instances:
        if groups.get(name) in (None,):
            continue
        if is_register(master) or master in macro_masters:
            sinks.append(name)
    driven_by = collections.defaultdict(list)
    for name, master, pins in netlist.instances:
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) != "OUTPUT" and net in drivers:
                driven_by[name].append(drivers[net][0])
    for port, direction in netlist.ports.items():
        if direction == "output" and port in drivers:
            name = drivers[port][0]
            if name not in groups:
                groups[name] = "port logic"
                sinks.append(name)
    while sinks:
        name = sinks.popleft()
        group = groups[name]
        if group == "SRAM macros":
            group = unit_of_register(name) or "top-level registers"
        for source in driven_by.get(name, []):
            if source not in groups:
                groups[source] = group
                sinks.append(source)
    for name, master, pins in netlist.instances:
        groups.setdefault(name, "unattributed")
    return groups


def gated_registers(netlist, activity_nets, groups, directions):
    """Registers of each unit, and how many see a clock edge in the window."""
    counts = collections.defaultdict(lambda: [0, 0])
    for name, master, pins in netlist.instances:
        if not master.startswith(("SDF", "DFF")):
            continue
        clock = pins.get("CLK")
        unit = groups.get(name, "unattributed")
        counts[unit][0] += 1
        if clock and activity_nets.get(clock, {}).get("TC", 0) > 0:
            counts[unit][1] += 1
    return counts


def report_ratios(args):
    workloads = {"idle": args.idle, "half": args.half, "full": args.full}
    figures = {}
    instances = {}

    # Figures and instance powers of each workload
    for workload, folder in workloads.items():
        folder = pathlib.Path(folder)
        figures[workload] = read_figures(folder / "figures.txt")
        instances[workload] = read_instances(folder / "instances.tsv")
        if not (folder / "power.rpt").is_file():
            raise CheckError(f"no power report {folder / 'power.rpt'}")
        figure = figures[workload]
        start_ns, end_ns = read_window(folder / "run.log")
        figure["window_ns"] = end_ns - start_ns
        if figure["activity_coverage_pct"] < COVERAGE_LIMIT_PCT:
            raise CheckError(f"{workload}: activity on {figure['activity_coverage_pct']:.2f}% of pins, "
                             f"below {COVERAGE_LIMIT_PCT}%")
        parasitic_pct = 100.0 * (1.0 - figure["parasitic_incomplete_nets"] / max(1.0, figure["parasitic_nets"]))
        figure["parasitic_pct"] = parasitic_pct
        if parasitic_pct < PARASITIC_LIMIT_PCT:
            raise CheckError(f"{workload}: parasitics complete on {parasitic_pct:.2f}% of nets, "
                             f"below {PARASITIC_LIMIT_PCT}%")
        if figure["macros"] < 1:
            raise CheckError(f"{workload}: no SRAM macro was found to leave out")
        stdcell_sum = sum(values[5] for values in instances[workload].values() if not values[1]) * 1000.0
        if abs(stdcell_sum - figure["stdcell_total_mw"]) > SUM_TOLERANCE * figure["stdcell_total_mw"]:
            raise CheckError(f"{workload}: instances add to {stdcell_sum:.4f} mW of standard cells, "
                             f"the report says {figure['stdcell_total_mw']:.4f} mW")
        whole = figure["stdcell_total_mw"] + figure["power_macro_mw"]
        if abs(whole - figure["report_total_mw"]) > SUM_TOLERANCE * figure["report_total_mw"]:
            raise CheckError(f"{workload}: cells and macros add to {whole:.4f} mW, "
                             f"the report's total is {figure['report_total_mw']:.4f} mW")
    if any(set(instances[workload]) != set(instances["full"]) for workload in WORKLOADS):
        raise CheckError("the three reports do not cover the same instances")

    full = figures["full"]["stdcell_total_mw"]
    if full <= 0.0:
        raise CheckError("full-load standard-cell power is zero")
    idle_pct = 100.0 * figures["idle"]["stdcell_total_mw"] / full
    half_pct = 100.0 * figures["half"]["stdcell_total_mw"] / full

    # Groups from the netlist
    netlist = parse_netlist(args.netlist)
    directions = read_lef_directions(args.lef)
    macro_masters = {master for values in instances["full"].values() if values[1] for master in [values[0]]}
    groups = classify_instances(netlist, directions, macro_masters)
    names = set(name for name, master, pins in netlist.instances)
    if names != set(instances["full"]):
        only_netlist = len(names - set(instances["full"]))
        only_report = len(set(instances["full"]) - names)
        raise CheckError(f"the netlist and the reports differ: {only_netlist} instances only in the netlist, "
                         f"{only_report} only in the reports")
    sums = {workload: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0]) for workload in WORKLOADS}
    for workload in WORKLOADS:
        for name, values in instances[workload].items():
            group_sums = sums[workload][groups[name]]
            for index in range(4):
                group_sums[index] += values[2 + index] * 1000.0

    # Registers clocked in each window
    clocked = {}
    for workload in WORKLOADS:
        header, saif_instances = parse_saif(pathlib.Path(workloads[workload]) / "nets.saif")
        nets = scope_nets(saif_instances, args.scope, workload)
        clocked[workload] = gated_registers(netlist, nets, groups, directions)

    lines = []
    lines.append("Comal-MXU standard-cell power at the typical corner, SRAM macros left out")
    lines.append("")
    lines.append(f"{'workload':<10}{'window ns':>11}{'total mW':>10}{'SRAM mW':>10}{'cells mW':>10}"
                 f"{'internal':>10}{'switching':>10}{'leakage':>10}{'activity %':>12}  parasitics, % of nets")
    for workload in WORKLOADS:
        figure = figures[workload]
        lines.append(f"{workload:<10}{figure.get('window_ns', 0.0):>11.1f}{figure['power_total_mw']:>10.3f}"
                     f"{figure['power_macro_mw']:>10.3f}{figure['stdcell_total_mw']:>10.3f}"
                     f"{figure['stdcell_internal_mw']:>10.3f}{figure['stdcell_switching_mw']:>10.3f}"
                     f"{figure['stdcell_leakage_mw']:>10.3f}{figure['activity_coverage_pct']:>12.2f}  "
                     f"{figure.get('parasitics', 'unknown')}, {figure['parasitic_pct']:.2f}")
    lines.append("")
    idle_verdict = "met" if idle_pct <= args.idle_limit else "MISSED"
    half_verdict = "met" if half_pct <= args.half_limit else "MISSED"
    lines.append(f"idle ratio {idle_pct:.2f}% of full load, limit {args.idle_limit:g}%: {idle_verdict}")
    lines.append(f"half-load ratio {half_pct:.2f}% of full load, limit {args.half_limit:g}%: {half_verdict}")
    lines.append(f"share of full load that does not scale with M, 2 x half - 1: {2.0 * half_pct - 100.0:.2f}%")
    lines.append(f"full-load standard-cell power {full:.3f} mW")

    # energy per MAC of the sustained run, with and without the SRAM views
    efficiency = read_efficiency(pathlib.Path(args.full) / "run.log")
    macs_per_ns = efficiency / 100.0 * args.macs_per_cycle / args.period_ns
    block_pj = figures["full"]["power_total_mw"] / macs_per_ns
    cells_pj = full / macs_per_ns
    lines.append(f"energy per MAC at full load, {efficiency:g}% of {args.macs_per_cycle} MACs a cycle: "
                 f"{block_pj:.3f} pJ with the SRAM views, {cells_pj:.3f} pJ in standard cells")

    # idle block power, SRAM views included, where the level sets a limit
    idle_block_verdict = "met"
    if args.idle_block_limit_mw is not None:
        idle_block = figures["idle"]["power_total_mw"]
        idle_block_verdict = "met" if idle_block <= args.idle_block_limit_mw else "MISSED"
        lines.append(f"idle block power with the SRAM views {idle_block:.3f} mW, "
                     f"limit {args.idle_block_limit_mw:g} mW: {idle_block_verdict}")
    lines.append("")

    # largest shares of idle power
    idle_total = figures["idle"]["stdcell_total_mw"]
    idle_order = sorted((group for group in sums["idle"] if group != "SRAM macros"),
                        key=lambda group: -sums["idle"][group][3])
    lines.append("Idle power by group, largest first (mW, share of idle standard-cell power)")
    clock_idle = sum(values[3] for group, values in sums["idle"].items() if group.startswith("clock"))
    lines.append(f"  {'clock network, all branches':<32}{clock_idle:>8.3f}{100.0 * clock_idle / idle_total:>8.1f}%")
    for group in idle_order[:10]:
        value = sums["idle"][group][3]
        lines.append(f"  {group:<32}{value:>8.3f}{100.0 * value / idle_total:>8.1f}%")
    leakage_idle = figures["idle"]["stdcell_leakage_mw"]
    lines.append(f"  {'leakage, all groups':<32}{leakage_idle:>8.3f}{100.0 * leakage_idle / idle_total:>8.1f}%")
    lines.append("")
    lines.append("Groups, mW, with registers clocked in the window out of all (clock pin toggling)")
    lines.append(f"{'group':<24}{'full':>9}{'half':>9}{'idle':>9}{'idle/full':>11}{'half/full':>11}"
                 f"{'idle int':>10}{'idle sw':>9}{'idle leak':>10}  {'clocked full':>13}{'half':>11}{'idle':>11}")
    order = sorted(sums["full"], key=lambda group: -sums["full"][group][3])
    for group in order:
        if group == "SRAM macros":
            continue
        full_group = sums["full"][group][3]
        half_group = sums["half"][group][3]
        idle_values = sums["idle"][group]
        registers = [clocked[workload].get(group) for workload in ("full", "half", "idle")]
        register_text = "".join(f"{(f'{count[1]}/{count[0]}' if count else '-'):>11}" for count in registers)
        lines.append(f"{group:<24}{full_group:>9.3f}{half_group:>9.3f}{idle_values[3]:>9.3f}"
                     f"{100.0 * idle_values[3] / full:>10.2f}%{(half_group / full_group if full_group else 0.0):>11.2f}"
                     f"{idle_values[0]:>10.3f}{idle_values[1]:>9.3f}{idle_values[2]:>10.3f}  {register_text:>35}")
    lines.append("")
    lines.append("idle/full is the group's idle power as a share of full-load standard-cell power. half/full")
    lines.append("is near 1 for rows 0 to 3 and sum unit 0, which an M = 4 tile keeps busy, and near 0 for the")
    lines.append("rows and sum unit that it leaves idle; near 1 anywhere else marks power that does not scale with M.")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    progress(f"wrote {args.out}")
    if idle_verdict != "met" or half_verdict != "met":
        raise CheckError("a power ratio misses the specification's limit")
    if idle_block_verdict != "met":
        raise CheckError("idle block power misses its limit")


def main():
    parser = argparse.ArgumentParser(description="Comal-MXU idle and half-load power ratios")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="measurement window of a complete run, in simulator units")
    window.add_argument("log")
    window.add_argument("--unit-ps", type=float, default=1.0)

    activity = commands.add_parser("activity", help="cell pin activity from the nets of a windowed run")
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--run-log", required=True)
    activity.add_argument("--window-log")
    activity.add_argument("--held-low", nargs="*", default=["scan_en", "scan_mode"])
    activity.add_argument("--clocks", nargs="*", default=["clk", "hclk"])
    activity.add_argument("--out", required=True)

    ratios = commands.add_parser("ratios", help="idle and half-load ratios from the three power reports")
    ratios.add_argument("--idle", required=True)
    ratios.add_argument("--half", required=True)
    ratios.add_argument("--full", required=True)
    ratios.add_argument("--netlist", required=True)
    ratios.add_argument("--lef", nargs="+", required=True)
    ratios.add_argument("--scope", required=True)
    ratios.add_argument("--idle-limit", type=float, default=IDLE_LIMIT_PCT)
    ratios.add_argument("--half-limit", type=float, default=HALF_LIMIT_PCT)
    ratios.add_argument("--idle-block-limit-mw", type=float, help="limit on idle power with the SRAM views")
    ratios.add_argument("--period-ns", type=float, required=True)
    ratios.add_argument("--macs-per-cycle", type=int, required=True)
    ratios.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"window": print_window, "activity": write_pin_activity,
         "ratios": report_ratios}[args.command](args)
    except CheckError as error:
        print(f"power: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
