# ROUTING SETTINGS OF rdoq4, read after flow/rdoq4.mk.
# At the first global route the reset bound rst_n to dec_valid was the worst
# path, 9.4 ps short at SS, across 300 um of the larger L.
export RESET_BOUND_NDR = 1
