# PHYSICAL SUMMARY CHECKS
# Each reads what is built and fails when an input is missing, so a caller
# builds the levels first.
LANE_FINAL_DB ?= $(LANE_RESULTS)/6_final.odb
LANE_PLACED_DB ?= $(LANE_RESULTS)/3_place.odb
LANE_FINAL_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_FINAL_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v
LANE_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/hawfinch_lane
TOP_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/hawfinch
PHYSICAL_OUT = $(BUILD)/checks

SLVT_LIMIT_PCT = 25.0
LANE_UTILIZATION_PCT = 58.0
CHANNEL_LIMIT_UM = 12.0
STRIP_ASPECT = 4.0
STRIP_ASPECT_TOLERANCE_PCT = 2.0
IR_SUM_LIMIT_PCT = 3.0

.PHONY: physical-checks slvt-check utilization-check channel-check ir-sum-check
physical-checks: slvt-check utilization-check channel-check ir-sum-check

slvt-check:
	@mkdir -p $(PHYSICAL_OUT) && $(call own_check,slvt_share, \
	  PHYSICAL_CHECK=slvt SLVT_LANE_NETLIST=$(LANE_FINAL_NETLIST) SLVT_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  SLVT_LIMIT=$(SLVT_LIMIT_PCT) SLVT_LANES=4 PHYSICAL_BLOCKS="hawfinch_lane $(MACRO_NAMES)" \
	  $(call pnr_script,checks/physical.tcl,$(PHYSICAL_OUT)/slvt.log); status=$$?; \
	  grep -E '^(pass|FAIL|SLVT CHECK)' $(PHYSICAL_OUT)/slvt.log || tail -5 $(PHYSICAL_OUT)/slvt.log; \
	  test $$status -eq 0)

utilization-check:
	@mkdir -p $(PHYSICAL_OUT) && $(call own_check,lane_utilization, \
	  PHYSICAL_CHECK=placed_utilization UTILIZATION_DB=$(LANE_PLACED_DB) \
	    $(call pnr_script,checks/physical.tcl,$(PHYSICAL_OUT)/utilization_placed.log); \
	  PHYSICAL_CHECK=utilization UTILIZATION_DB=$(LANE_FINAL_DB) UTILIZATION_PLACED_LOG=$(PHYSICAL_OUT)/utilization_placed.log \
	    UTILIZATION_LIMIT=$(LANE_UTILIZATION_PCT) \
	  $(call pnr_script,checks/physical.tcl,$(PHYSICAL_OUT)/utilization.log); status=$$?; \
	  grep -E '^(pass|FAIL|UTILIZATION CHECK)' $(PHYSICAL_OUT)/utilization.log || tail -5 $(PHYSICAL_OUT)/utilization.log; \
	  test $$status -eq 0)

channel-check:
	@mkdir -p $(PHYSICAL_OUT) && $(call own_check,channels, \
	  PHYSICAL_CHECK=channels CHANNEL_DB=$(TOP_FINAL_DB) CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) CHANNEL_BLOCKS=15 \
	    CHANNEL_ASPECT=$(STRIP_ASPECT) CHANNEL_ASPECT_TOLERANCE=$(STRIP_ASPECT_TOLERANCE_PCT) \
	  $(call pnr_script,checks/physical.tcl,$(PHYSICAL_OUT)/channels.log); status=$$?; \
	  grep -E '^(pass|FAIL|CHANNEL CHECK)' $(PHYSICAL_OUT)/channels.log || tail -5 $(PHYSICAL_OUT)/channels.log; \
	  test $$status -eq 0)

ir-sum-check:
	@mkdir -p $(PHYSICAL_OUT) && $(call own_check,ir_sum, \
	  $(PYTHON) checks/ir_sum.py --limit $(IR_SUM_LIMIT_PCT) lane=$(LANE_SIGNOFF_OUT)/ir top=$(TOP_SIGNOFF_OUT)/ir \
	    > $(PHYSICAL_OUT)/ir_sum.log 2>&1; status=$$?; \
	  cat $(PHYSICAL_OUT)/ir_sum.log; test $$status -eq 0)
