include = "signoff/comal_mxu.limits.toml"
design = "design.json"

[files]
synth = "build/comal_mxu/synth/comal_mxu.v"
def = "build/comal_mxu/final/comal_mxu.def"
gds = "build/comal_mxu/final/comal_mxu.gds"

# SRAMs, simulated with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# committed text views, rewritten from the hand-off folder by make views
[[rebuilt]]
committed = "views/comal_mxu.lef"
built = "build/comal_mxu/handoff/comal_mxu.lef"

# Named one by one, since a pattern would take in the dense level's views too.
[[rebuilt]]
committed = "views/comal_mxu_slow.lib"
built = "build/comal_mxu/handoff/comal_mxu_slow.lib"

[[rebuilt]]
committed = "views/comal_mxu_typical.lib"
built = "build/comal_mxu/handoff/comal_mxu_typical.lib"

[[rebuilt]]
committed = "views/comal_mxu_fast.lib"
built = "build/comal_mxu/handoff/comal_mxu_fast.lib"

[[rebuilt]]
committed = "views/comal_mxu_func.sdc"
built = "build/comal_mxu/handoff/comal_mxu_func.sdc"

[[rebuilt]]
committed = "views/comal_mxu_shift.sdc"
built = "build/comal_mxu/handoff/comal_mxu_shift.sdc"

# scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and the 16 chains are stitched in the layout flow, so the RTL and the synthesized netlist have none. Functional mode holds scan_en and scan_mode at 0."

# operating modes
[[mode]]
name = "func"
sdc = ["sdc/comal_mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/comal_mxu_shift.sdc"]

# full-load activity from the sustained run, between its first fill beat and its last result beat
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# AHB inputs that the register map does not decode
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[30]", "hwdata[31]"]
reason = "Registers are word-addressed by haddr[11:2]; htrans[0] only tells SEQ from NONSEQ, which a register slave treats alike; the listed hwdata bits are reserved in DESC and STATUS, where writes ignore them."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_flush_acknowledge", "u_regs.fabric_flush_request", "u_regs.queue_write_gray", "u_seq.core_busy", "u_seq.core_flush_request", "u_seq.done_count_gray", "u_seq.fabric_flush_acknowledge", "u_seq.queue_read_gray"]
reason = "Gray-coded queue pointers and completed-tile count, the busy level, and the request and acknowledge of the queue's reset handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.queue_entries"]
to = ["u_seq.head_a_format", "u_seq.head_b_format", "u_seq.head_last_chunk", "u_seq.head_more", "u_seq.head_rest", "u_seq.head_rows"]
reason = "Descriptor entries are written before the write pointer that shows them, and the core loads its head registers only from an entry that the synchronized write pointer shows, so each word is stable while it is read"

# own checks, each planted with a bad input that it must refuse
# The layout faults name the built files that make hashes, so that the planted copy rebuilds nothing.
[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py"
command = "make scan-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v"]
says = "1 scan flops on no chain"
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py"
command = "make scan-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v"]
says = "scan_shift: FAIL, 1 of 16 chains"
release = true

[[fault]]
name = "res_valid_no_reset"
patch = "tests/faults/res_valid_no_reset.patch"
command = "make xprop-check"
says = "res_valid unknown in"

[[fault]]
name = "slvt_cells"
build = "python3 tests/faults/slvt_cells.py"
command = "make vt-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v"]
says = "is over the specification's 35%"
release = true

[[fault]]
name = "def_cut_short"
build = "python3 tests/faults/cut_def.py"
command = "make vt-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v"]
says = "no END DESIGN line"
release = true

[[fault]]
name = "fill_pin_north"
build = "python3 tests/faults/pin_north.py"
command = "make check-floorplan"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/layout/place.def"]
says = "fill_data[0] on the north edge, wanted west"
release = true

[[fault]]
name = "feed_bank_turned"
build = "python3 tests/faults/turn_feed_bank.py"
command = "make check-floorplan"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/layout/place.def"]
says = "outer_top pins face the channel: N, pins west"
release = true

[[fault]]
name = "weak_gate_buffer"
build = "python3 tests/faults/weak_gate_buffer.py"
command = "make skew-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v",
         "build/comal_mxu/final/final.odb", "build/comal_mxu/final/*.spef"]
says = "is over the limit of 80 ps"
release = true

[[fault]]
name = "clock_net_without_parasitics"
build = "python3 tests/faults/drop_clock_parasitics.py"
command = "make skew-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v",
         "build/comal_mxu/final/final.odb", "build/comal_mxu/final/*.spef"]
says = "clock nets have no parasitics"
release = true

[[fault]]
name = "idle_window_swapped"
patch = "tests/faults/idle_window_swapped.patch"
command = "make power-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v",
         "build/comal_mxu/final/final.odb", "build/comal_mxu/final/*.spef"]
says = "is empty or reversed"
release = true

[[fault]]
name = "idle_runs_sustained"
patch = "tests/faults/idle_runs_sustained.patch"
command = "make power-check"
needs = ["build/comal_mxu/synth/comal_mxu.v", "build/comal_mxu/layout/*.odb",
         "build/comal_mxu/final/comal_mxu.def", "build/comal_mxu/final/comal_mxu.v",
         "build/comal_mxu/final/final.odb", "build/comal_mxu/final/*.spef"]
says = "limit 12%: MISSED"
release = true
