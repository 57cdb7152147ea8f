TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(TOP_FLOW_DIR)/../common/platform.mk

export DESIGN_NAME = hawfinch
export DESIGN_NICKNAME = hawfinch

# INPUTS
# The netlist, the constraints and the lane's abstract and timing views are
# built by the project's make and passed on its command line.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(LANE_VIEWS)/hawfinch_lane.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08

# SCAN
# The flops are swapped once the floorplan stands and stitched by location
# after the first global placement.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# POWER
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place.tcl
export PLACE_DENSITY = 0.68

# CLOCK TREE
# The tree's skew is bounded, since the tree builder otherwise spends skew on
# timing. Port budgets count from the tree, so the constraints are read again
# after it is built, and timing is repaired there.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/../common/parasitics.tcl

# REPAIR
# Repair aims past zero, since extraction after routing moved the top's
# worst port paths by a few picoseconds (setup at SS, hold at FF with the
# neighbours' 25 ps tolerance) and one long wire's slew past the limit.
# Margins in ps and in percent of the limits.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# ROUTING
# Over a lane only M7 is left to the top, so its signals stop there.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
# The lanes' GDS is merged in. The register files come with an empty GDS.
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
