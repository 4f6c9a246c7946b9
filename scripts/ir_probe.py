#!/usr/bin/env python3
# Bump-fed IR probe configuration

import argparse
import math
import os
import pathlib
import re
import sys
import tomllib

SRAM_LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM"
STRAP_LAYER = "M9"


def fail(message):
    print(f"ir_probe: {message}", file=sys.stderr)
    sys.exit(1)


def read_config(level):
    path = pathlib.Path("signoff") / f"{level}.toml"
    if not path.is_file():
        fail(f"no configuration {path}")
    try:
        with path.open("rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    if "def" not in config.get("files", {}):
        fail(f"{path} names no files.def")
    return path, config


def read_straps(def_path):
    if not def_path.is_file():
        fail(f"no DEF {def_path}")
    units = die = None
    nets = {}
    section = []
    in_special = ended = False
    with def_path.open() as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{def_path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                ended = True
                break
            elif in_special:
                section.append(line)
    if units is None or die is None:
        fail(f"{def_path}: no UNITS or DIEAREA line")
    if not ended:
        fail(f"{def_path}: no complete SPECIALNETS section")

    # split the section into nets and their wires
    for statement in " ".join(section).split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        straps = []
        for wire in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
            fields = wire.split()
            if len(fields) < 2 or fields[0] != STRAP_LAYER:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", wire)
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            try:
                width = int(fields[1])
                x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            except ValueError:
                fail(f"{def_path}: unreadable {STRAP_LAYER} wire of {name}: {wire.strip()[:80]}")
            if x1 != x2:
                fail(f"{def_path}: {name} has a {STRAP_LAYER} wire that does not run north-south")
            straps.append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
        nets[name] = (use, straps)

    power = [name for name, (use, _) in nets.items() if use == "POWER"]
    ground = [name for name, (use, _) in nets.items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        fail(f"{def_path}: wanted one power and one ground net, found {power} and {ground}")
    for name in power + ground:
        if not nets[name][1]:
            fail(f"{def_path}: {name} has no {STRAP_LAYER} straps")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, power[0], ground[0], {name: nets[name][1] for name in power + ground}


def place_pads(width, height, pitch_x, pitch_y, pad, origin):
    if origin:
        start_x, start_y = origin
        columns = math.floor((width - start_x) / pitch_x) + 1
        rows = math.floor((height - start_y) / pitch_y) + 1
    else:
        columns = math.floor((width - pad) / pitch_x) + 1
        rows = math.floor((height - pad) / pitch_y) + 1
        start_x = width / 2 - (columns - 1) / 2 * pitch_x
        start_y = height / 2 - (rows - 1) / 2 * pitch_y
    if columns < 1 or rows < 1:
        fail(f"no {pad} um pad fits the die at a pitch of {pitch_x} x {pitch_y} um")
    pads = []
    for row in range(rows):
        for column in range(columns):
            pads.append((column, row, start_x + column * pitch_x, start_y + row * pitch_y))
    return columns, rows, pads


def overlapping(placed, pad):
    for index, (x, y) in enumerate(placed):
        for other_x, other_y in placed[index + 1:]:
            if abs(x - other_x) < pad and abs(y - other_y) < pad:
                return (x, y), (other_x, other_y)
    return None


def feed_points(strap, pad_y, pad, count, step):
    x, bottom, top, strap_width = strap
    span = (count - 1) * step + strap_width
    if span > pad + 1e-9:
        fail(f"{count} points {step} um apart span {span:.2f} um, wider than the {pad} um pad")
    points = []
    for index in range(count):
        y = round(pad_y + (index - (count - 1) / 2) * step, 3)
        if y - strap_width / 2 < bottom or y + strap_width / 2 > top:
            fail(f"feed point ({x:.3f}, {y:.3f}) lies off the strap, which runs {bottom:.3f} to {top:.3f}")
        points.append((round(x, 3), y))
    return points


def strip_power(source, target):
    text = source.read_text()
    output = []
    position = removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if depth:
            fail(f"{source}: unbalanced internal_power group")
        output.append(text[position:match.start()])
        position = end + 1
        removed += 1
    output.append(text[position:])
    text, leakage = re.subn(r"\bcell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", "cell_leakage_power : 0;", "".join(output))
    if removed == 0 or leakage != 1:
        fail(f"{source}: found {removed} internal_power groups and {leakage} cell_leakage_power lines")
    target.write_text(text)
    return removed


def toml_value(value):
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    fail(f"cannot repeat the value {value!r} of the configuration")


def write_table(config, sources_table):
    lines = [f"{key} = {toml_value(value)}" for key, value in config.items() if not isinstance(value, (dict, list))
             or (isinstance(value, list) and not all(isinstance(item, dict) for item in value))]
    for key, value in config.items():
        if isinstance(value, dict):
            lines += ["", f"[{key}]"] + [f"{inner} = {toml_value(item)}" for inner, item in value.items()]
            if key == "power":
                lines += [f"{inner} = {toml_points(points)}" for inner, points in sources_table.items()]
    if "power" not in config:
        lines += ["", "[power]"] + [f"{inner} = {toml_points(points)}" for inner, points in sources_table.items()]
    for key, value in config.items():
        if isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            for entry in value:
                lines += ["", f"[[{key}]]"] + [f"{inner} = {toml_value(item)}" for inner, item in entry.items()]
    return lines


def toml_points(points):
    return "[" + ", ".join(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write a configuration that feeds each rail from bumps for sign-off's ir check.")
    parser.add_argument("level", help="configuration name under signoff/, such as comal_mxu_dense")
    parser.add_argument("--pitch", type=float, nargs=2, default=[43.2, 29.1], metavar=("X", "Y"),
                        help="bump array pitch in um; the rails alternate in a checkerboard")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of the south-west bump site in um (default: the array is centred on the die)")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--points", type=int, default=5, help="feed points on the strap under each pad")
    parser.add_argument("--step", type=float, default=3.0, help="distance between feed points in um")
    parser.add_argument("--spec-sram-power", action="store_true",
                        help="take the SRAM models' own Liberty power out, leaving power.macro_mw alone")
    parser.add_argument("--def", dest="def_path", help="DEF in place of the configuration's files.def")
    parser.add_argument("--name", help="configuration name (default: level, pitch and SRAM power)")
    args = parser.parse_args()

    config_path, config = read_config(args.level)
    def_path = pathlib.Path(args.def_path or config["files"]["def"])
    print(f"reading {def_path}")
    width, height, power, ground, straps = read_straps(def_path)
    print(f"die {width:.3f} x {height:.3f} um")
    for net in (power, ground):
        positions = ", ".join(f"{strap[0]:.2f}" for strap in sorted(straps[net]))
        print(f"{net}: {len(straps[net])} {STRAP_LAYER} straps at x = {positions}")

    # place the bumps, each rail on every other site, and move each pad onto its net's nearest strap
    columns, rows, pads = place_pads(width, height, args.pitch[0], args.pitch[1], args.pad, args.origin)
    sources = {power: [], ground: []}
    placed = []
    for column, row, x, y in pads:
        net = power if (column + row) % 2 == 0 else ground
        strap = min(straps[net], key=lambda strap: abs(strap[0] - x))
        if abs(strap[0] - x) > args.pitch[0] / 2:
            print(f"site {net} at ({x:.2f}, {y:.2f}) left empty: its nearest strap is {abs(strap[0] - x):.2f} um away")
            continue
        points = feed_points(strap, y, args.pad, args.points, args.step)
        sources[net].append(points)
        placed.append((points[0][0], y))
        print(f"pad {net} at ({x:.2f}, {y:.2f}) on the strap at x = {points[0][0]:.2f}")
    clash = overlapping(placed, args.pad)
    if clash:
        fail(f"the pads at {clash[0]} and {clash[1]} overlap")
    spacing = math.hypot(args.pitch[0], args.pitch[1])
    print(f"{columns} x {rows} sites, {len(sources[power])} {power} and {len(sources[ground])} {ground}, "
          f"same-rail neighbours {spacing:.1f} um apart")

    tag = f"bumps{args.pitch[0]:g}x{args.pitch[1]:g}-pad{args.pad:g}-{args.points}pt"
    if args.origin:
        tag += f"-at{args.origin[0]:g}x{args.origin[1]:g}"
    tag = tag.replace(".", "_")
    name = args.name or f"{args.level}-{tag}-{'spec' if args.spec_sram_power else 'signoff'}"
    folder = pathlib.Path("build") / args.level / "ir_probe"
    folder.mkdir(parents=True, exist_ok=True)

    # copy the SRAM views without their own power
    macros = []
    if args.spec_sram_power:
        library = pathlib.Path(os.path.expandvars(SRAM_LIBERTY))
        for macro in config.get("macro", []):
            source = library / f"{macro['name']}.lib"
            if not source.is_file():
                fail(f"no Liberty {source}")
            target = folder / f"{macro['name']}_spec_power.lib"
            removed = strip_power(source, target)
            print(f"{target}: {removed} internal_power groups taken out, leakage set to 0")
            macros.append(dict(macro, lib={"typical": str(target)}))
        if not macros:
            fail(f"{config_path} lists no [[macro]]")

    # write the configuration
    lines = [
        "# Written by scripts/ir_probe.py for a bump-fed run of the ir check; not committed.",
        f"# bumps {args.pitch[0]:g} x {args.pitch[1]:g} um in a checkerboard, {args.pad:g} um pads, "
        f"{args.points} points {args.step:g} um apart on the {STRAP_LAYER} strap under each",
    ]
    sources_table = {f"sources.{net}": [point for pad in sources[net] for point in pad] for net in (power, ground)}
    if not macros:
        lines += [f'include = "{config_path}"', f'name = "{name}"', "", "[power]"]
        lines += [f"{key} = {toml_points(points)}" for key, points in sources_table.items()]
    else:
        # A second [[macro]] entry of the same name adds its Liberty to the kit's rather than replacing
        # it, so the level's configuration is repeated here, without its planted faults and views.
        probe = {key: value for key, value in config.items() if key not in ("fault", "rebuilt", "name")}
        probe["macro"] = macros
        lines.append(f'name = "{name}"')
        lines += write_table(probe, sources_table)
    path = folder / f"{name}.toml"
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
