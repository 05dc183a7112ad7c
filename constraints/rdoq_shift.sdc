# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Test mode: resets come straight from the pins, and scan_out follows the chains
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACES
# Every data port has 4 ns of the 10 ns shift cycle, as the tester drives and strobes them all alike.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {res_* dec_* lvl_* coef_*} -filter "direction == input"]
set core_outputs [get_ports {res_* dec_* lvl_* coef_*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan chains 1 and up
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan enable, 8 ns
# At the chip scan_en fans out to every block, so it takes more of the cycle outside than the data ports. The 2 ns
# left inside are about twice what its buffer tree to every scan flop and clock gate of the L takes at SS.
# The tester runs both clocks on the same edges in shift, so the ring's loads of scan_en (chain 0 and the ring's
# two clock gates) are timed from this delay too.
set_input_delay {*}$core -max 8000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# RING_CLK INTERFACES
set ring [at_mean_arrival ring_clk]

# Ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chain 0
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

# RESETS
# The input delays only make these paths clocked for check_setup. The bounds below replace their timing.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n is asynchronous. Scan mode takes it straight to every register's reset, and the pin also gates res_ready,
# dec_valid, lvl_valid and coef_valid. One shift cycle bounds all of it, the output delay included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation to an asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous, and scan mode takes it straight to the ring's and the handshake's resets.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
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
