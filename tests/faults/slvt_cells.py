#!/usr/bin/env python3
# Deliberate test bug: the commonest cells of the layout turned SLVT

import re
from pathlib import Path

DEF = Path("build/comal_mxu/final/comal_mxu.def")
MASTERS = ("SDFHx1", "INVx1", "AO32x1")

# swap the LVT masters of the components for their SLVT twins, which have the same pins
text = DEF.read_text()
head, components, tail = re.split(r"(?=^COMPONENTS \d+ ;)|(?<=^END COMPONENTS\n)", text, maxsplit=2, flags=re.M)
for master in MASTERS:
    components, count = re.subn(rf"(^\s*- \S+ ){master}_ASAP7_75t_L ", rf"\g<1>{master}_ASAP7_75t_SL ", components,
                                flags=re.M)
    print(f"slvt_cells: {count} {master} cells turned SLVT")
DEF.write_text(head + components + tail)
