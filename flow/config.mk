export DESIGN_NAME     = rdoq
export DESIGN_NICKNAME = rdoq
export PLATFORM        = asap7

# SYNTHESIS
# The netlist comes from our own synthesis step, so the adder map is never read.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/rdoq.v
export SDC_FILE            = $(WORK_HOME)/synth/rdoq.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export ADDER_MAP_FILE      =

hooks := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# MACROS
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The die side follows from the netlist's area (die.mk is written beside the
# results) until a configuration's own settings fix it at the outline's freeze.
include $(WORK_HOME)/die.mk
export DIE_AREA  = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(DIE_AREA)

export POST_FLOORPLAN_TCL  = $(hooks)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(hooks)macros.tcl
export TAPCELL_TCL         = $(hooks)tapcell.tcl
export PDN_TCL             = $(hooks)pdn.tcl
export POST_PDN_TCL        = $(hooks)pdn_pins.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

# PARASITICS
# The tree step and global route, whose repairs set the final slack, estimate
# wires with values fitted to sign-off's extraction (flow/rc.tcl, sourced by
# flow/cts.tcl and flow/global_route.tcl). Placement keeps the platform's
# values, with which the signed-off layout was placed. The one trial that
# placed with the fitted values overflowed global route by one track on M3.
export WIRE_RC_TCL = $(hooks)rc.tcl

# ROUTING LAYERS
# Signals and clock leaves take M2 to M7, and clock trunks M6 and M7, below
# the grid's M8 and M9.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(hooks)global_place.tcl

# CLOCK TREE
# The tree is balanced at the slow corner, and timing is repaired only once
# the constraints have been read again on it (flow/cts_post.tcl). The tree
# builder's own options come from the tool layer (CTS_TOOL_ARGS).
export PRE_CTS_TCL            = $(hooks)cts.tcl
export POST_CTS_TCL           = $(hooks)cts_post.tcl
export TREE_SDC_FILE         := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL $(CTS_TOOL_ARGS)
# With the fitted wire values, the global-route estimate still read hold at
# FF up to 13 ps better than sign-off's extraction over the 500 most critical
# endpoints, and setup at SS up to 8 ps better (99th percentile 7 ps), so the
# repairs aim that far above zero (runs/correlation.rst).
export HOLD_SLACK_MARGIN      = 13
export SETUP_SLACK_MARGIN     = 8

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(hooks)global_route.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(hooks)final_report.tcl
export SKIP_REPORT_METRICS  = 1

# CONFIGURATION
# Settings fitted on one configuration stand in its own file, read last.
RDOQ_CONFIG ?= rdoq
include $(hooks)$(RDOQ_CONFIG).mk
-include $(hooks)$(RDOQ_CONFIG)_route.mk
