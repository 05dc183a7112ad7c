# SETUP REPAIR AT PLACEMENT
# Sourced after detailed placement where a configuration asks for it
# (POST_DETAIL_PLACE_TCL in flow/CONFIG.mk). Timing-driven global placement
# weights the nets of the worst paths but sizes no gate, and the legalizer's
# repair fixes only slew, load and fanout, so the deep kernel and trellis
# paths leave placement short at SS with ideal clocks by an amount that moves
# by tens of picoseconds with any change to the floorplan. A setup repair on
# placement's wire estimate takes them in before the tree. The flow clears
# its setup margin for the placement stage, so this repair aims at zero
# slack; the tree step repairs again on the built tree, with the margin and
# with hold.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
