#!/usr/bin/env python3
# Deliberate test bug: the outer B bank turned with its pins away from the feeder channel

import re
import sys
from pathlib import Path

LAYOUT = Path("build/comal_mxu/layout")
DEF = LAYOUT / "place.def"
BANK = r"u_feed.g_pair\[0\].u_b_bank.u_macro"

# turn the bank to N, which puts its pins on the west side
text = DEF.read_text()
entry = re.compile(rf"(^\s*- {re.escape(BANK)} fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )(\S+)( ;)", re.M)
match = entry.search(text)
if not match:
    sys.exit(f"turn_feed_bank: no bank {BANK} in {DEF}")
if match.group(2) == "N":
    sys.exit(f"turn_feed_bank: {BANK} is already N")
DEF.write_text(text[:match.start()] + match.group(1) + "N" + match.group(3) + text[match.end():])
print(f"turn_feed_bank: {BANK} turned from {match.group(2)} to N in {DEF}")
