#!/usr/bin/env python3
# Deliberate test bug: one scan enable pin tied low

import re
import sys
from pathlib import Path

NETLIST = Path("build/comal_mxu/final/comal_mxu.v")
FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
SCAN_ENABLE = re.compile(r"\.SE\(\s*[^()]*?\s*\)")

# tie the first scan flop's SE pin to 0, so it loads D while the chain shifts
text = NETLIST.read_text()
match = FLOP.search(text)
if not match:
    sys.exit(f"tie_scan_enable: no scan flop in {NETLIST}")
body, count = SCAN_ENABLE.subn(".SE(1'b0)", match.group(0))
if count != 1:
    sys.exit(f"tie_scan_enable: {match.group(1)} has {count} SE pins")
NETLIST.write_text(text[:match.start()] + body + text[match.end():])
print(f"tie_scan_enable: SE of {match.group(1)} tied low in {NETLIST}")
