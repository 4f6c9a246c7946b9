# GDS merge of a routed DEF

import re
import sys

import pya

# settings from the command line (-rd NAME=VALUE)
settings = {
    "design": design,
    "def_file": def_file,
    "gds_file": gds_file,
    "technology": technology,
    "lef_files": lef_files.split(),
    "cell_layouts": cell_layouts.split(),
    "cells_without_layout": cells_without_layout,
}


# Names of the macros that a LEF file defines
def lef_macros(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


# Read the DEF with the technology's layer map. The LEF files are named with their full
# paths, because the technology's own list counts from the DEF's folder, and a DEF read
# elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(settings["technology"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef_files"]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"stream: reading {settings['def_file']}")
layout.read(settings["def_file"], options)
top = layout.cell(settings["design"])
if top is None:
    sys.exit(f"stream: no cell {settings['design']} in {settings['def_file']}")

# cells that the DEF places
macros = set()
for path in settings["lef_files"]:
    macros |= lef_macros(path)
placed = sorted(layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).name in macros)

# replace each cell's abstract with its layout
filled = set()
for path in settings["cell_layouts"]:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"stream: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    for name in placed:
        source = library.cell(name)
        if source is None or name in filled:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        filled.add(name)
    print(f"stream: {path}: {len(filled)} cells filled so far")

# Cells without a layout, if the settings allow them, stay references by name to a structure
# that the GDS does not define, which chip assembly fills with the macro's own layout.
missing = [name for name in placed if name not in filled]
allowed = [name for name in missing if re.fullmatch(settings["cells_without_layout"], name)]
for name in allowed:
    print(f"stream: {name} has no layout; its instances stay references to an undefined structure")
refused = [name for name in missing if name not in allowed]
for name in refused:
    print(f"stream: {name} has no layout")
if refused:
    sys.exit(f"stream: {len(refused)} cells without a layout")

# the design's cell and what it calls, nothing else
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(settings["gds_file"], save)
print(f"stream: wrote {settings['gds_file']}, {len(filled)} cells with layouts, {len(allowed)} without")
