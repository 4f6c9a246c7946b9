#!/usr/bin/env python3
# Deliberate test bug: the final DEF cut short

from pathlib import Path

DEF = Path("build/comal_mxu/final/comal_mxu.def")

# keep the first half of the lines, as a full disk would leave it
lines = DEF.read_text().splitlines(keepends=True)
DEF.write_text("".join(lines[:len(lines) // 2]))
print(f"cut_def: {DEF} cut from {len(lines)} to {len(lines) // 2} lines")
