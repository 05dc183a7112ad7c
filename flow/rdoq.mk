# FLOW SETTINGS OF rdoq, read after flow/config.mk.
# The outline frozen at release 1.0: the bounding square of the L, fixed here
# rather than recomputed from the netlist.
DIE_SIDE = 231.120
