# PORT NETS
# Sourced before the placement stage's design repair (PRE_RESIZE_TCL in
# flow/CONFIG.mk). Global placement has put a buffer behind every input port
# but the clocks. In rdoq4 the repairs then rebuffered rst_n, which reaches
# the synchronizers of both clock domains and the handshake gates at the
# ports: an inverter took the buffer's place, and the tree step's repair put
# an AO32 gate straight on the pin, where sign-off wants a buffer between
# each port and the logic. The nets from the ports to their buffers are kept
# as they are; the buffers can still be sized.
foreach port [all_inputs -no_clocks] {
  set_dont_touch [get_nets -of_objects $port]
}
utl::info FLW 13 "Kept [llength [all_inputs -no_clocks]] input port nets as buffered."
