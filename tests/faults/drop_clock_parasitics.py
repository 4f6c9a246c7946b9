#!/usr/bin/env python3
# Deliberate test bug: one clock net missing from the parasitics

import re
import sys
from pathlib import Path

FINAL = Path("build/comal_mxu/final")
NETLIST = FINAL / "comal_mxu.v"
CORNERS = ("slow", "typical", "fast")
GATE = r"\g_gate[5].u_gate.u_cell"

# find the net that the clock gate drives
gate = re.search(rf"^\s*ICG\w+\s+{re.escape(GATE)}\s*\((.*?)\)\s*;", NETLIST.read_text(), re.M | re.S)
output = re.search(r"\.GCLK\(\s*(\S+?)\s*\)", gate.group(1)) if gate else None
if not output:
    sys.exit(f"drop_clock_parasitics: no GCLK net of {GATE} in {NETLIST}")
net = output.group(1)

# drop that net's D_NET from the parasitics of every corner
for corner in CORNERS:
    spef = FINAL / f"comal_mxu_{corner}.spef"
    text = spef.read_text()
    index = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    if not index:
        sys.exit(f"drop_clock_parasitics: {net} is not in the name map of {spef}")
    text, count = re.subn(rf"^\*D_NET {re.escape(index.group(1))} .*?^\*END\n\n?", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"drop_clock_parasitics: {count} D_NET sections of {net} in {spef}")
    spef.write_text(text)
    print(f"drop_clock_parasitics: {net}, output of {GATE}, removed from {spef}")
