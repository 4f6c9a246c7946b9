#!/usr/bin/env python3
"""Mask layers that differ between two GDS files"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(text):
    print(f"changed masks: FAIL: {text}")
    sys.exit(1)


def layer_names(technology):
    """Name of each GDS layer number, from the technology's layer map and its layer properties"""
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {technology}: {error}")
    names = {}

    # Layers that the DEF names, such as 'M2 : 20/0' and 'M2.PIN : 20/251'
    layer_map = root.findtext("reader-options/lefdef/layer-map")
    if not layer_map:
        fail(f"{technology} has no layer map for DEF")
    for name, number in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", layer_map):
        names.setdefault(int(number), name)

    # Other layers by the first word of their display name, such as '2 / 0 fin drawing'
    properties = root.findtext("layer-properties_file")
    if not properties:
        fail(f"{technology} names no layer properties")
    path = os.path.join(os.path.dirname(technology), properties)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    for entry in tree.getroot().iter("properties"):
        match = re.match(r"(\d+)/\d+", entry.findtext("source", ""))
        words = re.sub(r"^[\d\s/]+", "", entry.findtext("name", "")).split()
        if match and words:
            names.setdefault(int(match.group(1)), words[0])
    if not any(re.fullmatch(r"M\d+", name) for name in names.values()):
        fail(f"{technology} names no metal layer")
    print(f"changed masks: {len(names)} layer names from {technology} and {path}")
    return names


def kind(name):
    """Metal and via masks of the interconnect; V0, the contact to the devices, and all else are base layers"""
    if re.fullmatch(r"M\d+", name):
        return "metal"
    if re.fullmatch(r"V[1-9]\d*", name):
        return "via"
    return "base"


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    print(f"changed masks: {path}: top cell {tops[0].name}, {layout.layers()} layers")
    return layout, tops[0]


def texts(layout, top, index):
    """Labels of a layer as (text, x, y)"""
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return sorted((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def shapes_differ(before, before_top, after, after_top, info, threads):
    """Whether the merged shapes of a layer differ, by XOR in tiles, each clipped to its tile"""
    processor = db.TilingProcessor()
    processor.input("before", before, before_top.cell_index(), before.layer(info))
    processor.input("after", after, after_top.cell_index(), after.layer(info))
    difference = db.Region()
    processor.output("difference", difference)
    processor.dbu = before.dbu
    processor.frame = before_top.dbbox() + after_top.dbbox()
    processor.tile_size(20, 20)
    processor.threads = threads
    processor.queue("_output(difference, (before ^ after) & _tile)")
    processor.execute(f"XOR of {info}")
    return not difference.is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the base revision")
    parser.add_argument("after", help="GDS of the changed revision")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allowed", nargs="+", required=True, metavar="LAYER",
                        help="metal and via layers that the revision may change")
    parser.add_argument("--out", help="file for the changed masks, one name a line")
    args = parser.parse_args()
    unknown = [name for name in args.allowed if kind(name) == "base"]
    if unknown:
        fail(f"the allowance names {' '.join(unknown)}, which are not metal or via layers")

    names = layer_names(args.technology)
    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells {before_top.name} and {after_top.name} differ")
    if before.dbu != after.dbu:
        fail(f"database units {before.dbu} and {after.dbu} differ")

    # Compare every layer of either file, shapes by XOR and labels by place and text
    infos = {(info.layer, info.datatype): info for layout in (before, after)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    changed = {}
    for key in sorted(infos):
        info = infos[key]
        name = names.get(info.layer, "unnamed")
        shapes = shapes_differ(before, before_top, after, after_top, info, args.threads)
        labels = texts(before, before_top, before.layer(info)) != texts(after, after_top, after.layer(info))
        status = "differs" if shapes or labels else "same"
        print(f"  {info.layer:>3}/{info.datatype:<3} {name:<10} {kind(name):<5} {status}")
        if status == "differs":
            changed.setdefault(name, kind(name))

    # List the masks that the change costs; a changed base layer or a mask outside the allowance fails
    masks = [name for name, layer_kind in changed.items() if layer_kind != "base"]
    base = [name for name, layer_kind in changed.items() if layer_kind == "base"]
    outside = [name for name in masks if name not in args.allowed]
    print(f"changed masks: metal and via layers that differ: {' '.join(masks) if masks else 'none'}")
    print(f"changed masks: base layers that differ: {' '.join(base) if base else 'none'}")
    print(f"changed masks: allowed: {' '.join(args.allowed)}")
    print(f"changed masks: metal and via layers outside the allowance that differ: "
          f"{' '.join(outside) if outside else 'none'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.writelines(f"{name}\n" for name in masks)
    if base:
        fail(f"{len(base)} base layers differ, which a metal-only change must keep")
    if outside:
        fail(f"{len(outside)} metal or via layers differ outside the allowance: {' '.join(outside)}")
    print("changed masks: PASS")


if __name__ == "__main__":
    main()
