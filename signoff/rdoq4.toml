include = "signoff/rdoq4.limits.toml"
design = "designs/rdoq4.json"

# The build folder; a trial layout is judged with -D build=FOLDER.
[vars]
build = "build/rdoq4"

[files]
synth = "$build/synth/rdoq.v"
def = "$build/final/rdoq.def"
gds = "$build/final/rdoq.gds"

# rst_n's bound counts from the clock's edge at the port (the specification's
# Reset section), as mk/config_rdoq4.mk gives the flow.
[[mode]]
name = "func"
sdc = ["constraints/rdoq_func.sdc"]
vars = { RESET_BOUND_AT_EDGE = "1" }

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
# The small text views of make handoff CONFIG=rdoq4, copied by make views
# under rdoq4's own names. The check pairs a pattern's files by name, so
# each view whose committed name differs from the built one has an entry of
# its own.
[[rebuilt]]
committed = "views/rdoq4_macro_clock.txt"
built = "$build/handoff/macro_clock.txt"

[[rebuilt]]
committed = "views/rdoq4.lef"
built = "$build/handoff/rdoq.lef"

[[rebuilt]]
committed = "views/rdoq4_SS_max.lib"
built = "$build/handoff/lib/rdoq_SS_max.lib"

[[rebuilt]]
committed = "views/rdoq4_SS_min.lib"
built = "$build/handoff/lib/rdoq_SS_min.lib"

[[rebuilt]]
committed = "views/rdoq4_TT_max.lib"
built = "$build/handoff/lib/rdoq_TT_max.lib"

[[rebuilt]]
committed = "views/rdoq4_TT_min.lib"
built = "$build/handoff/lib/rdoq_TT_min.lib"

[[rebuilt]]
committed = "views/rdoq4_FF_max.lib"
built = "$build/handoff/lib/rdoq_FF_max.lib"

[[rebuilt]]
committed = "views/rdoq4_FF_min.lib"
built = "$build/handoff/lib/rdoq_FF_min.lib"

# EXTRA BENCH
# The kernel's clock gate changes no port, so a gate held open while the
# engine is idle shows only in the gate bench's checker (make gate-bench).
[[extra_bench]]
top = "rdoq_gate_tb"
files = ["model/rdoq_model_pkg.sv", "tb/rdoq_tb_pkg.sv", "tb/macros/fakeregfile_64x64.v",
  "tb/macros/fakeram7_64x28.v", "tb/rdoq_ring_host.sv", "tb/rdoq_tb.sv", "tb/rdoq_gate_tb.sv"]
plusargs = ["+test=latency +seed=2"]
