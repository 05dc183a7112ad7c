# CONFIGURATION rdoq4: the four-lane derivative, 20 macros in an L of its own.
# Its design file and its bench define the lane count; the package derives
# the scan chain count from it.
DESIGN_JSON := designs/rdoq4.json
RTL_DEFINES := RDOQ_LANES=4
VIEW_NAME   := rdoq4

# The first pass routes on although global route leaves a gcell edge or two
# over the adjusted capacity, each with free tracks (the first global routes
# of rdoq4 ended with one and two such edges, at the inner corner of the L and
# beside the straddling lane's pins). Its closure takes this out.
ROUTE_OVER_ADJUSTED := 1
