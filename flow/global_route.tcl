# WIRE VALUES
# The repairs after global route estimate with the fitted values too.
source $::env(WIRE_RC_TCL)

# LAYER ADJUSTMENT
# The macros obstruct M1 to M4, so over them M6 is the only horizontal layer,
# and the via stacks on the macros' M4 supply pins take some of its tracks.
# With the platform's reserve of a quarter of every layer, the column of lane
# macros in the corner square left some 200 gcell edges over capacity on M6;
# with a tenth, three edges over the lane and bank macros stayed over by one
# track. M6 carries no pin access (cell pins are on M1, macro pins on M4), so
# it keeps no reserve, and M7 a tenth.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
