# FLOW SETTINGS OF rdoq4, read after flow/config.mk.
# The outline of the first full pass: the Size formula of the specification
# on the trial netlist (18,503.9 um2 of cells and 7,841.7 um2 of macros at
# 54% of the L, in whole row pairs), as make floorplan's size step gave it.
DIE_SIDE = 255.960

# The reset bounds count from the tree's mean arrival, and so, at placement,
# from the arrival that the estimate of the first pass gives its tree: about
# 300 ps at SS with placement's wire values (release 1.2's tree reached
# 302 ps there, and the L adds 37 um to the far corner). Placed against an
# ideal clock, the first global route left rst_n to dec_valid 8.4 ps short,
# and 2.2 ps over once placed against this arrival.
export RESET_BOUND_ARRIVAL_PS = 300
