#!/usr/bin/env python3
# Deliberate test bug: a scan flop left off its chain

import re
import sys
from pathlib import Path

NETLIST = Path("build/comal_mxu/final/comal_mxu.v")
FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

text = NETLIST.read_text()
flops = []
for match in FLOP.finditer(text):
    pins = dict(PIN.findall(match.group(2)))
    flops.append((match, pins))
print(f"skip_scan_flop: {len(flops)} scan flops in {NETLIST}")

# find a flop whose scan input comes straight from another flop's output
outputs = {}
for match, pins in flops:
    for pin in ("Q", "QN"):
        if pins.get(pin):
            outputs[pins[pin]] = (match, pins)
for match, pins in flops:
    before = outputs.get(pins.get("SI"))
    if before and before[0] is not match and before[1].get("SI"):
        break
else:
    sys.exit("skip_scan_flop: no flop fed by another flop's output")

# reconnect its scan input to the scan input of the flop before it, which drops that flop from the chain
skipped = before[0].group(1)
body = match.group(0)
damaged = body.replace(f".SI({pins['SI']})", f".SI({before[1]['SI']})")
if damaged == body:
    sys.exit(f"skip_scan_flop: cannot rewrite the SI pin of {match.group(1)}")
NETLIST.write_text(text[:match.start()] + damaged + text[match.end():])
print(f"skip_scan_flop: {match.group(1)} SI now {before[1]['SI']}, so {skipped} is on no chain")
