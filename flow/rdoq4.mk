# FLOW SETTINGS OF rdoq4, read after flow/config.mk.
# The outline of the first full pass: the Size formula of the specification
# on the trial netlist (18,503.9 um2 of cells and 7,841.7 um2 of macros at
# 54% of the L, in whole row pairs), as make floorplan's size step gave it.
DIE_SIDE = 255.960
