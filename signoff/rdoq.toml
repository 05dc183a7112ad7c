include = "signoff/rdoq.limits.toml"
design = "design.json"

# The build folder; a trial layout is judged with -D build=FOLDER.
[vars]
build = "build/rdoq"

[files]
synth = "$build/synth/rdoq.v"
def = "$build/final/rdoq.def"
gds = "$build/final/rdoq.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdoq_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# PORT BUDGETS OUTSIDE THE LOCKED INTERFACES
# Scan ports carry no data in mode func, where scan_out is held low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# In mode shift every data port gets 4 ns of the 10 ns cycle.
[[timing.port]]
name = ["res_*", "dec_*", "lvl_*", "coef_*", "ring_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en gets 8 ns of the shift cycle outside, which leaves the block 2 ns
# for its buffer tree to every scan flop and clock gate of the L.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 8.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_config.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.fifo_*", "u_ring.head_ptr", "u_config.result_*"]
reason = "FIFO head and read result, held stable while the toggle that qualifies them is outstanding"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each assertion and release through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the pins act directly in test"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# HAND-OFF VIEWS
# Written by make handoff from the final layout; make views copies them here.
[[rebuilt]]
committed = "views/rdoq.lef"
built = "$build/handoff/rdoq.lef"

[[rebuilt]]
committed = "views/rdoq_*.lib"
built = "$build/handoff/lib/rdoq_*.lib"

[[rebuilt]]
committed = "views/macro_clock.txt"
built = "$build/handoff/macro_clock.txt"
