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
# At MEM_TAPS = 3 synthesis gives 3,133 um2 of cells with 4,196 flops. The scan swap adds
# 0.073 um2 a flop (DFFHQNx1 to SDFHx1), so the scan netlist is 3,439 um2. With 20% for the tree,
# repair and hold cells that is 4,127 um2, and at 58% the core needs 7,116 um2. The lane is 94.5 um
# high to fit the strip between the north and south channels, so the core is 346 rows (93.42 um)
# by 76.14 um, inside a 0.54 um margin that holds the end caps and keeps pins clear of the rows.
export DIE_AREA = 0 0 77.22 94.50
export CORE_AREA = 0.54 0.54 76.68 93.96
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_DIR)/pins.tcl

# Signals stay on M6 and below, so the top can route over the lane on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export TAPCELL_TCL = $(LANE_DIR)/tapcell.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.58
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
