# GLOBAL ROUTE OF rdoq4, read after flow/rdoq4.mk; the route stage hashes
# this file and the hook that it names.
#
# M5 keeps a tenth of its tracks in reserve, as M7 does, not the platform's
# quarter. Like M6 and M7 it carries no pin access of the cells (their pins
# are on M1, the macros' on M4), only the block's own pins on the south
# edges. With the release 1.6 RTL the global route ended with three gcell
# edges over their adjusted capacity, each by one track and each with free
# tracks, all at the L's inner corner: on M2 at (130.0, 119.7) um, and on M5
# and M7 at (126.5 to 127.7, 127.7) um, beside the notch's west edge. The
# nets there run between lane 2's and lane 3's context registers in the west
# leg next to the corner and their loads in the south leg, which pass the
# corner on the vertical layers, and the first coefficient pins of both
# notch edges. Padding the cells within 12 um of the corner by two sites a
# side in detailed placement left three edges over at the corner; with M5's
# reserve cut the route ends without overflow.
export PRE_GLOBAL_ROUTE_TCL = $(hooks)rdoq4_global_route.tcl
