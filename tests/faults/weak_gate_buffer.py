#!/usr/bin/env python3
# Deliberate test bug: a weak root buffer under one clock gate

import re
import sys
from pathlib import Path

DEF = Path("build/comal_mxu/final/comal_mxu.def")
GATE = r"g_gate\[5\].u_gate.u_cell"

# Use the kit's smallest hold buffer, because a BUFx2 here moves the slow-corner skew by only 15 ps.
WEAK_MASTER = "HB1xp67_ASAP7_75t_L"

# find the buffer that the gate's output drives
text = DEF.read_text()
net = re.search(rf"^\s*- \S+ \( {re.escape(GATE)} GCLK \)(.*?);", text, re.M | re.S)
if not net:
    sys.exit(f"weak_gate_buffer: no net on {GATE} GCLK in {DEF}")
buffers = re.findall(r"\( (\S+) A \)", net.group(1))
if len(buffers) != 1:
    sys.exit(f"weak_gate_buffer: {len(buffers)} buffers on the output of {GATE}")

# swap its master for one with the same pins
component = re.compile(rf"(^\s*- {re.escape(buffers[0])} )(BUF\w+)( \+)", re.M)
match = component.search(text)
if not match:
    sys.exit(f"weak_gate_buffer: no component {buffers[0]}")
DEF.write_text(text[:match.start()] + match.group(1) + WEAK_MASTER + match.group(3) + text[match.end():])
print(f"weak_gate_buffer: {buffers[0]} under {GATE} turned from {match.group(2)} to {WEAK_MASTER} in {DEF}")
