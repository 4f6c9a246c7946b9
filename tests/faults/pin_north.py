#!/usr/bin/env python3
# Deliberate test bug: a fill port pin placed on the north edge

import re
import sys
from pathlib import Path

LAYOUT = Path("build/comal_mxu/layout")
DEF = LAYOUT / "place.def"
PIN = "fill_data[0]"

# DEF units from the die edge to a pin's centre, where the other pins stand
EDGE_OFFSET = 42

# move the pin to the middle of the north edge, on its own layer
text = DEF.read_text()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
entry = re.compile(rf"(^\s*- {re.escape(PIN)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.M | re.S)
x = (die[0] + die[2]) // 2
y = die[3] - EDGE_OFFSET
text, count = entry.subn(rf"\g<1>{x} {y}\g<4>", text, count=1)
if count != 1:
    sys.exit(f"pin_north: no pin {PIN} in {DEF}")
DEF.write_text(text)
print(f"pin_north: {PIN} moved to ({x / scale:.3f}, {y / scale:.3f}) um in {DEF}")
