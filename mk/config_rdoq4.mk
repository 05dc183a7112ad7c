# CONFIGURATION rdoq4: the four-lane derivative, 20 macros in an L of its own.
# Its design file and its bench define the lane count; the package derives
# the scan chain count from it.
DESIGN_JSON := designs/rdoq4.json
RTL_DEFINES := RDOQ_LANES=4
VIEW_NAME   := rdoq4
