# CONFIGURATION rdoq: the three-lane engine of release 1.2.
# The defaults of the Makefile are this configuration's: design.json, no
# defines, and the view names of release 1.2.

# The placement stage buffers bare input ports and keeps the input port nets
# as buffered (flow/port_buffers.tcl, flow/port_nets.tcl), which flow/rdoq.mk
# names; both scripts count among the stage's inputs.
CONFIG_PLACE_HOOKS := flow/port_buffers.tcl flow/port_nets.tcl
