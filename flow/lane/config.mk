LANE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(LANE_DIR)/../..)
include $(ROOT)/flow/common/platform.mk

export DESIGN_NAME = hawfinch_lane
export DESIGN_NICKNAME = hawfinch_lane

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(ROOT)/build/synth/hawfinch_lane/hawfinch_lane.v
export HAWFINCH_ROOT = $(ROOT)
export SDC_FILE = $(LANE_DIR)/constraints.sdc
export LANE_SDC = $(SDC_FILE)

# FLOORPLAN
# The routed lane of the first full pass had 3,669 um2 of cells and taps, and the outline is sized
# for 58% of that in the core: 3,669 / 0.58 = 6,326 um2. The lane keeps its 94.5 um height, which
# fits the strip between the north and south channels, so the core is 346 rows (93.42 um) high.
# A core 65.88 um wide (1,220 sites) gives 59.6%, which leaves 2.7% of cell area in hand above
# the 58% target. The 0.54 um margin holds the end caps and keeps pins clear of the rows, so the
# die is 66.96 x 94.5 um, 6,328 um2.
export DIE_AREA = 0 0 66.96 94.50
export CORE_AREA = 0.54 0.54 66.42 93.96
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_DIR)/pins.tcl

# Signals stay on M6 and below, so the top can route over the lane on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export TAPCELL_TCL = $(LANE_DIR)/tapcell.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pins are placed with the floorplan, so the first global placement that the chains can be
# stitched by location after is the one with the pins.
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/scan_stitch.tcl

# CLOCK TREE
# Port budgets count from the tree, so the SDC is read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export LAYER_PARASITICS_FILE = $(ROOT)/flow/common/parasitics.tcl

# REPAIR
# Hold is repaired to 5 ps, since the lane's hold paths read 4 to 6 ps worse in flat timing at the
# top than in the lane alone.
export HOLD_SLACK_MARGIN = 5

# FINISH
export POST_FINAL_REPORT_TCL = $(LANE_DIR)/final_report.tcl

export SKIP_REPORT_METRICS = 1
