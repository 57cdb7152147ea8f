include flow/common/platform.mk
include tools/tools.mk

BUILD ?= build
STAMPS = $(BUILD)/stamps
SIGNOFF ?= signoff
PYTHON ?= python3
export HAWFINCH_ROOT := $(CURDIR)

.PHONY: all synth lane top test signoff model bench bench-lane bench-top early early-lane early-top checks \
  floorplan-check floorplan-lane floorplan-top clocked-check equivalence \
  lane-synth lane-place lane-views top-synth top-place top-picture signoff-lane signoff-top clean

all: top

# CONTENT STAMPS
# A stage runs again when the content of its inputs differs from that of
# its last good run, whatever the files' dates say. Each stage lists the
# stamps of the stages before it among its inputs.
digest = sha256sum $(sort $(1)) | sha256sum | cut -d' ' -f1
unchanged = test -f $(STAMPS)/$(1) && test -e $(3) && test "$$(cat $(STAMPS)/$(1))" = "$$($(call digest,$(2)))"
record = mkdir -p $(STAMPS) && $(call digest,$(2)) > $(STAMPS)/$(1)
RULES = Makefile tools/tools.mk tools/synth.tcl flow/common/platform.mk

# LANE
LANE_RTL = rtl/common/hawfinch_pkg.sv $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = $(addprefix constraints/hawfinch_lane/,func_a.sdc environment.sdc ports.sdc)
LANE_SYNTH = $(BUILD)/synth/hawfinch_lane
LANE_WORK = $(BUILD)/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/hawfinch_lane/base
LANE_VIEWS = $(LANE_WORK)/views
VIEW_CORNERS = slow typical fast
CORNER_slow = SS
CORNER_typical = TT
CORNER_fast = FF

lane-synth:
	@$(call unchanged,lane-synth,$(RULES) $(LANE_RTL) $(LANE_SDC),$(LANE_SYNTH)/hawfinch_lane.v) || { \
	  echo "synthesis: hawfinch_lane" && \
	  $(call synthesize,hawfinch_lane,$(LANE_SYNTH),$(LANE_RTL),$(LANE_SDC),,) && \
	  $(call record,lane-synth,$(RULES) $(LANE_RTL) $(LANE_SDC)); }

LANE_PLACE_INPUTS = $(RULES) $(STAMPS)/lane-synth $(wildcard flow/lane/*) $(wildcard constraints/hawfinch_lane/*)
lane-place: lane-synth
	@$(call unchanged,lane-place,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_place.odb) || { \
	  echo "layout: hawfinch_lane to placement" && rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects && \
	  $(call layout,flow/lane/config.mk,$(LANE_WORK),SYNTH_NETLIST_FILES=$(abspath $(LANE_SYNTH))/hawfinch_lane.v place) \
	    > $(LANE_WORK).log 2>&1 && \
	  DEF_DB=$(LANE_RESULTS)/3_place.odb DEF_OUT=$(LANE_RESULTS)/3_place.def NETLIST_OUT=$(LANE_RESULTS)/3_place.v \
	    $(call pnr_script,flow/top/def.tcl,$(LANE_WORK)/def.log) && \
	  $(call record,lane-place,$(LANE_PLACE_INPUTS)); } || { tail -20 $(LANE_WORK).log; exit 1; }

# One session a corner, so that no view takes another corner's clock to output.
lane-views: lane-place
	@$(call unchanged,lane-views,$(RULES) $(STAMPS)/lane-place flow/lane/views.tcl,$(LANE_VIEWS)/hawfinch_lane.lef) || { \
	  mkdir -p $(LANE_VIEWS) && \
	  $(foreach corner,$(VIEW_CORNERS),echo "views: hawfinch_lane $(corner)" && \
	    VIEW_CORNER=$(corner) VIEW_MODE=func_a VIEW_OUT=$(LANE_VIEWS) VIEW_DB=$(LANE_RESULTS)/3_place.odb \
	    VIEW_LIBS="$(call cell_libs,$(CORNER_$(corner)))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    TECH_LEF=$(word 1,$(SYNTH_LEFS)) SC_LEFS="$(wordlist 2,4,$(SYNTH_LEFS))" \
	    $(call pnr_script,flow/lane/views.tcl,$(LANE_VIEWS)/$(corner).log) &&) \
	  $(call record,lane-views,$(RULES) $(STAMPS)/lane-place flow/lane/views.tcl); }

lane: lane-views

# TOP
TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TOP_SDC = $(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc func_a.sdc)
TOP_SYNTH = $(BUILD)/synth/hawfinch
TOP_WORK = $(BUILD)/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/hawfinch/base
TOP_BOXES = hawfinch_lane $(MACRO_NAMES)

# The lanes and the memories stay black boxes, so the top's netlist holds
# only its own logic.
top-synth:
	@$(call unchanged,top-synth,$(RULES) design.json $(TOP_RTL) $(TOP_SDC),$(TOP_SYNTH)/hawfinch.v) || { \
	  echo "synthesis: hawfinch" && \
	  $(call synthesize,hawfinch,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(TOP_BOXES),$(MACRO_LIBS)) && \
	  $(call record,top-synth,$(RULES) design.json $(TOP_RTL) $(TOP_SDC)); }

TOP_PLACE_INPUTS = $(RULES) $(STAMPS)/top-synth $(STAMPS)/lane-views $(wildcard flow/top/*) $(wildcard constraints/hawfinch/*)
top-place: top-synth lane-views
	@$(call unchanged,top-place,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb) || { \
	  echo "layout: hawfinch to placement" && rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects && \
	  $(call layout,flow/top/config.mk,$(TOP_WORK),TOP_NETLIST=$(abspath $(TOP_SYNTH))/hawfinch.v \
	    TOP_SDC=$(abspath flow/top/constraints.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) place) \
	    > $(TOP_WORK).log 2>&1 && \
	  DEF_DB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$(TOP_RESULTS)/3_place.def NETLIST_OUT=$(TOP_RESULTS)/3_place.v \
	    $(call pnr_script,flow/top/def.tcl,$(TOP_WORK)/def.log) && \
	  REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc REPORT_OUT=$(TOP_WORK)/place_report.txt \
	    REPORT_LIBS="$(REPORT_LIBS)" $(call pnr_script,flow/top/report.tcl,$(TOP_WORK)/report.log) && \
	  cat $(TOP_WORK)/place_report.txt && \
	  $(call record,top-place,$(TOP_PLACE_INPUTS)); } || { tail -20 $(TOP_WORK).log; exit 1; }

REPORT_LIBS = $(call cell_libs,SS) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib

# The picture comes from the open OpenROAD, which reads the DEF.
PICTURE_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(LANE_VIEWS)/hawfinch_lane.lef
top-picture: top-place
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(TOP_WORK)/hawfinch_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1

top: top-place top-picture

synth: lane-synth top-synth

# CHECKS
floorplan-lane: lane-place
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_RESULTS)/3_place.odb FLOORPLAN_CONFIG=flow/lane/config.mk \
	  $(call pnr_script,checks/floorplan_check.tcl,$(LANE_WORK)/floorplan_check.log) || \
	  { grep -E '^(FAIL|FLOORPLAN)' $(LANE_WORK)/floorplan_check.log; exit 1; }

floorplan-top: top-place
	FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_CONFIG=flow/top/config.mk \
	  $(call pnr_script,checks/floorplan_check.tcl,$(TOP_WORK)/floorplan_check.log) || \
	  { grep -E '^(FAIL|FLOORPLAN)' $(TOP_WORK)/floorplan_check.log; exit 1; }

floorplan-check: floorplan-lane floorplan-top

# Every lane-clock register must be clocked by the selected source in each
# functional mode.
CHECK_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(LANE_VIEWS)/hawfinch_lane.lef
CHECK_LIBS = $(call cell_libs,SS) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib
CHECK_SDC = $(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc)
clocked-check: top-synth lane-views
	$(foreach mode,func_a func_b,CHECK_TOP=hawfinch CHECK_NETLIST=$(TOP_SYNTH)/hawfinch.v \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_SDC="$(CHECK_SDC) constraints/hawfinch/$(mode).sdc" \
	  CHECK_MODE=$(mode) CHECK_CLOCK=$(if $(filter func_a,$(mode)),clk_a,clk_b) CHECK_ROOT=lane_clk \
	  $(call pnr_script,checks/clocked_registers.tcl,$(TOP_WORK)/clocked_$(mode).log) || \
	  { tail -5 $(TOP_WORK)/clocked_$(mode).log; exit 1; };)

# The placed lane's netlist against its RTL.
equivalence: lane-place
	@test -n '$(value equivalence)' || { echo "equivalence: tools/tools.mk names no equivalence command"; exit 1; }
	$(call equivalence,hawfinch_lane,$(LANE_RTL),$(LANE_RESULTS)/3_place.v,$(LANE_WORK)/equivalence)

# SIGN-OFF
bench: bench-lane bench-top

bench-lane:
	$(SIGNOFF) run signoff/hawfinch_lane.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/hawfinch.toml --only lock,design,bench

early-lane: lane-place
	$(SIGNOFF) run signoff/hawfinch_lane.toml --early $(LANE_RESULTS)/3_place.def

early-top: top-place
	$(SIGNOFF) run signoff/hawfinch.toml --early $(TOP_RESULTS)/3_place.def

early: early-lane early-top

checks: floorplan-check clocked-check

# Everything that CI runs.
test: bench lane-place equivalence early checks

model:
	$(PYTHON) -m pytest -q model

# Runs every level as far as its flow reaches. Until the flows reach GDS,
# each run fails on what is not built yet.
signoff: signoff-lane signoff-top

signoff-lane: lane
	$(SIGNOFF) run signoff/hawfinch_lane.toml

signoff-top: top
	$(SIGNOFF) run signoff/hawfinch.toml

clean:
	rm -rf $(STAMPS) $(LANE_SYNTH) $(TOP_SYNTH) $(LANE_WORK) $(TOP_WORK) $(LANE_WORK).log $(TOP_WORK).log
