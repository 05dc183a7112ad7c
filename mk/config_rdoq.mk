# CONFIGURATION rdoq: the three-lane engine of release 1.2.
# The defaults of the Makefile are this configuration's: design.json, no
# defines, and the view names of release 1.2.
