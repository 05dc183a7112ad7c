# FLOW SETTINGS OF rdoq, read after flow/config.mk.
# The outline frozen at release 1.0: the bounding square of the L, fixed here
# rather than recomputed from the netlist.
DIE_SIDE = 231.120

# Each input port gets a buffer behind it if global placement left it bare,
# and the input port nets are then kept as buffered (the scripts say why).
# With the release 1.6 RTL ring_rst_n met an inverter and a gate with no
# buffer between, which sign-off's electrical check refuses (port_buffers).
export PRE_RESIZE_TCL = $(hooks)port_buffers.tcl
