include = "signoff/comal_mxu_b1.limits.toml"
design = "designs/comal_mxu_b1.json"

[files]
synth = "build/comal_mxu_b1/synth/comal_mxu.v"
def = "build/comal_mxu_b1/final/comal_mxu_b1.def"
gds = "build/comal_mxu_b1/final/comal_mxu_b1.gds"

# SRAMs, simulated with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The revision is a metal-only change of B0's final layout: base layers, clock tree, ports, pins, their
# order and the outline stay, and so do V5, M6, V6, M7 and the supply layers, so that the change costs
# at most the masks of M2 to M5 and V1 to V4. M1 is not listed, because the check reads the vias that
# stand on a layer with it, and every new connection to a cell pin lands through a V1 via whose M1
# enclosure lies inside the pin; make changed-masks holds M1's mask to B0's GDS.
[frozen]
start = "build/comal_mxu_b0/final/comal_mxu_b0.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A change that arrives after the production die's base layers is made in metal alone, with B0's spare cells, and its new wiring stays on M2 to M5"

# committed text views of the metal-only revision B1, rewritten from its hand-off folder by make views
[[rebuilt]]
committed = "views/comal_mxu_b1.lef"
built = "build/comal_mxu_b1/handoff/comal_mxu_b1.lef"

[[rebuilt]]
committed = "views/comal_mxu_b1_*.lib"
built = "build/comal_mxu_b1/handoff/comal_mxu_b1_*.lib"

[[rebuilt]]
committed = "views/comal_mxu_b1_*.sdc"
built = "build/comal_mxu_b1/handoff/comal_mxu_b1_*.sdc"

# rounding-mode bench with B1's directed modes, from its patched copy, with results in every mode from the
# reference model
[[extra_bench]]
top = "comal_rounding_tb"
files = ["build/comal_mxu_b1/source/tests/rounding/comal_rounding_tb.sv", "tb/models/asap7_icg.sv"]
plusargs = [
  "+test=guard +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=mixed +seed=1 +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=mixed +seed=2 +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=registers +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=core_reset +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=fabric_reset +cases=build/comal_mxu_b1/source/tests/rounding/rounding.hex",
  "+test=directed +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
  "+test=directed_mixed +seed=1 +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
  "+test=directed_clear +seed=2 +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
  "+test=directed_registers +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
  "+test=directed_core_reset +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
  "+test=directed_fabric_reset +cases=build/comal_mxu_b1/source/tests/rounding/directed.hex",
]

# scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and the 16 chains are stitched in the layout flow, so the RTL and the synthesized netlist have none. Functional mode holds scan_en and scan_mode at 0."

# operating modes
[[mode]]
name = "func"
sdc = ["sdc/comal_mxu_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/comal_mxu_b0_shift.sdc"]

# full-load activity from the sustained run, between its first fill beat and its last result beat
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# AHB inputs that the register map does not decode
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[30]", "hwdata[31]"]
reason = "Registers are word-addressed by haddr[11:2]; htrans[0] only tells SEQ from NONSEQ, which a register slave treats alike; the listed hwdata bits are reserved in DESC, STATUS and MODE, where writes ignore them. MODE reads hwdata[0] and DIRECTED hwdata[1:0], which DESC already reads, so the list is the speed grade's."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_flush_acknowledge", "u_regs.fabric_flush_request", "u_regs.queue_write_gray", "u_seq.core_busy", "u_seq.core_flush_request", "u_seq.done_count_gray", "u_seq.fabric_flush_acknowledge", "u_seq.queue_read_gray"]
reason = "Gray-coded queue pointers and completed-tile count, the busy level, and the request and acknowledge of the queue's reset handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.queue_entries", "u_regs.queue_round", "spare_regs_queue_flop_0", "spare_regs_queue_flop_1", "spare_regs_queue_flop_2", "spare_regs_queue_flop_3"]
to = ["u_seq.head_a_format", "u_seq.head_b_format", "u_seq.head_last_chunk", "u_seq.head_more", "u_seq.head_rest", "u_seq.head_round", "spare_seq_head_flop_0", "u_seq.head_rows"]
reason = "Descriptor entries and their two rounding-mode bits, whose second bit the spare flops spare_regs_queue_flop_0 to 3 hold as queue_directed[0..3] and spare_seq_head_flop_0 as head_directed, are written before the write pointer that shows them, and the core loads its head registers only from an entry that the synchronized write pointer shows, so each word is stable while it is read"
