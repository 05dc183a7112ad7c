# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TEST PORTS
# This file is also the flow's, which must leave scan_en and scan_mode free so that the shift paths get hold repair.
# Only sign-off sets SIGNOFF_MODE, so the functional values below hold there alone.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan flops capture D
  set_case_analysis 0 [get_ports scan_en]
  # Resets come from their synchronizers, and scan_out is held low
  set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Residual, 400 ps
set_input_delay {*}$core -max 400 [get_ports res_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports res_* -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports res_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports res_* -filter "direction == output"]

# Decision, 550 ps
set_input_delay {*}$core -max 550 [get_ports dec_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports dec_* -filter "direction == input"]
set_output_delay {*}$core -max 550 [get_ports dec_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports dec_* -filter "direction == output"]

# Levels, 500 ps
set_input_delay {*}$core -max 500 [get_ports lvl_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports lvl_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports lvl_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports lvl_* -filter "direction == output"]

# Coefficients, 350 ps
set_input_delay {*}$core -max 350 [get_ports coef_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports coef_* -filter "direction == input"]
set_output_delay {*}$core -max 350 [get_ports coef_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports coef_* -filter "direction == output"]

# Scan chains 1 and up, timed at the functional clock for the flow's repair
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING_CLK INTERFACES
set ring [at_mean_arrival ring_clk]

# Ring, 4 ns
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chain 0
set_input_delay {*}$ring -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

# RESETS
# The input delays only make these paths clocked for check_setup. The bounds below replace their timing.
# Under -ignore_clock_latency the timer keeps an input delay's reference pin arrival in the data arrival but drops
# an output delay's at the capture, so rst_n counted from the mean arrival is bounded to one mean arrival less than
# the period gives. With RESET_BOUND_AT_EDGE set (a configuration's setting, given to the flow and to sign-off's
# func mode alike) rst_n counts from the clock's edge at the port instead: a fall of rst_n one period before an edge
# reaches each valid output within the period less the output's budget. Without it the stricter reading stands.
if {[info exists ::env(RESET_BOUND_AT_EDGE)] && $::env(RESET_BOUND_AT_EDGE)} {
  set_input_delay -clock clk 0 [get_ports rst_n]
} else {
  set_input_delay {*}$core 0 [get_ports rst_n]
}
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n is asynchronous and feeds two synchronizers, the core's and the ring node's, which retime assertion and
# release. The pin also gates res_ready, dec_valid, lvl_valid and coef_valid so that they drop at once. One clk
# period bounds all these paths.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation to an asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and feeds two synchronizers, one in each domain of the handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold relation to an asynchronous pin
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# The ring and the core exchange operations by a toggle handshake. Each toggle enters a two-flop synchronizer, and
# the data beside it is held until the far side has seen the toggle. The clocks have no phase relation, so each path
# is bounded without clock latency to one clk period, which keeps the synchronizers' settling time and lands the
# held data well before the synchronized toggle lets the far side read it.

# Request toggle, ring to core
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring.req_toggle*] -to [get_pins u_config.u_req_sync.sync_meta*/D]
# Asynchronous toggle, no hold relation
set_false_path -hold -from [get_cells u_ring.req_toggle*] -to [get_pins u_config.u_req_sync.sync_meta*/D]

# FIFO head, ring to core, held while its request is outstanding
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.fifo_* u_ring.head_ptr*}] \
  -to [get_cells {u_config.op_write* u_config.op_kind* u_config.op_addr* u_config.op_data*}]
# Held data, no hold relation
set_false_path -hold -from [get_cells {u_ring.fifo_* u_ring.head_ptr*}] \
  -to [get_cells {u_config.op_write* u_config.op_kind* u_config.op_addr* u_config.op_data*}]

# Acknowledge toggle, core to ring
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_config.ack_toggle*] -to [get_pins u_ring.u_ack_sync.sync_meta*/D]
# Asynchronous toggle, no hold relation
set_false_path -hold -from [get_cells u_config.ack_toggle*] -to [get_pins u_ring.u_ack_sync.sync_meta*/D]

# Read result, core to ring, held from the acknowledge until the next request
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_config.result_*] -to [get_cells u_ring.shadow_*]
# Held data, no hold relation
set_false_path -hold -from [get_cells u_config.result_*] -to [get_cells u_ring.shadow_*]
