# PORT BUFFERS
# Sourced before the placement stage's design repair (PRE_RESIZE_TCL in
# flow/rdoq.mk). Global placement puts a buffer behind every input port but
# the clocks, and sign-off wants a buffer between each port and the logic.
# With the release 1.6 RTL it left ring_rst_n bare in rdoq, on an inverter
# into the ring reset synchronizers and a gate of the scan-mode bypass; why
# it left that port out was not found. Each input port whose net reaches a
# cell other than a buffer gets one here, and then the port nets are kept
# as buffered (flow/port_nets.tcl).
set block [ord::get_db_block]
set buffered 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach load [$net getITerms] {
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buf
    utl::info FLW 14 "Input port $name had no buffer; one is put behind it."
    incr buffered
  }
}
utl::info FLW 15 "Put a buffer behind $buffered input ports."
source [file join [file dirname [info script]] port_nets.tcl]
