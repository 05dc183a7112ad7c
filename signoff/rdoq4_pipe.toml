# The workload run at the sustained rate: from the clk edge of its decision
# record 9 to that of its last (48), the interval over which the bench
# measures cycles per block. That is 39 blocks in 2574 cycles (66.00 a block)
# of a run of 24078.37 ns. The last residual beat is taken 108 cycles
# before the window ends. Both bounds lie a quarter period after their edge,
# clear of the edge and of the bench's drive, so the window holds exactly
# 2574 cycles. Written by scripts/pipe_window.py (make pipe-window) from the
# record times of the same run in the simulator, taken by tb/rdoq_pipe_window_tb.sv
# at the top's ports.
include = "signoff/rdoq4.toml"

[power]
workload = "test=workload,seed=1"
from_ns = 21220.750
to_ns = 23794.750
