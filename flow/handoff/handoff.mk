# HAND-OFF VIEWS
# Everything that the chip's integration takes, written from the routed
# levels and the top's sign-off run into $(HANDOFF). Each timing view and each
# constraint file is written in a session of its own, with one corner
# loaded.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
# An empty HANDOFF_LAYOUTS takes the layouts in $(BUILD) as they stand, so
# that a changed script does not start the flow again.
HANDOFF_LAYOUTS ?= top-route lane-views
HANDOFF_MODES = func_a func_b scan
HANDOFF_CORNERS = $(VIEW_CORNERS)
HANDOFF_LANE_MODE = func_a
HANDOFF_DROP = set_driving_cell
HANDOFF_TECH_LEF = $(word 1,$(SYNTH_LEFS))
HANDOFF_LAYER_top = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/top/config.mk)
HANDOFF_LAYER_lane = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/lane/config.mk)
HANDOFF_SUPPLY_top = M8 M9
HANDOFF_SUPPLY_lane = M6
HANDOFF_MODEL_TOLERANCE_PS = 5
HANDOFF_SDC_TOLERANCE_PS = 1

handoff_top_sdc = $(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc $(1).sdc)
handoff_lane_sdc = $(addprefix constraints/hawfinch_lane/,$(HANDOFF_LANE_MODE).sdc environment.sdc ports.sdc)

# $(call handoff_top,CORNER) and $(call handoff_lane,CORNER): the session's design
# The top's netlist and parasitics are those of its sign-off run, so that
# the plain constraints' latencies rest on the extraction that sign-off
# times against. Sign-off sets the via resistance itself, and its extraction
# put the lane clock 5.5 ps later at SS than the flow's in run fin2. The place-and-route
# tool cannot read sign-off's database, so it reads the flow's, whose names
# are the same. The lane's stay the flow's, from which its timing views
# were written, since the top's sign-off and its models time the lanes
# through those views.
handoff_top = HANDOFF_LIBS="$(call cell_libs,$(CORNER_$(1))) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_$(1).lib" \
  HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(CORNER_$(1)).spef
handoff_lane = HANDOFF_LIBS="$(call cell_libs,$(CORNER_$(1)))" \
  HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_RESULTS)/6_final.spef

# $(call handoff_session,TITLE,SETTINGS,SCRIPT,LOG)
handoff_session = echo "hand-off: $(1)" && { $(2) $(call pnr_script,$(3),$(4)) || { tail -5 $(4); false; }; }

.PHONY: handoff handoff-check handoff-views handoff-sdc handoff-lib handoff-lef handoff-gds handoff-netlist handoff-spef
handoff: handoff-views
handoff-views: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

# CONSTRAINTS
# One plain file a mode and corner, since the neighbours' clock latency
# differs by corner. The lane's go to the work folder for its models.
handoff-sdc: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF_WORK) && \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_session,constraints hawfinch $(mode) $(corner), \
	    $(call handoff_top,$(corner)) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC="$(call handoff_top_sdc,$(mode))" \
	    HANDOFF_OUT=$(HANDOFF)/sdc/hawfinch_$(mode)_$(corner).sdc HANDOFF_LATENCY=$(HANDOFF_WORK)/latency_hawfinch_$(mode)_$(corner).txt, \
	    flow/handoff/constraints.tcl,$(HANDOFF_WORK)/sdc_hawfinch_$(mode)_$(corner).log) &&) \
	  $(call handoff_session,constraints hawfinch_lane $(HANDOFF_LANE_MODE) $(corner), \
	    $(call handoff_lane,$(corner)) HANDOFF_MODE=$(HANDOFF_LANE_MODE) HANDOFF_CORNER=$(corner) HANDOFF_SDC="$(handoff_lane_sdc)" \
	    HANDOFF_OUT=$(HANDOFF_WORK)/hawfinch_lane_$(corner).sdc HANDOFF_LATENCY=$(HANDOFF_WORK)/latency_hawfinch_lane_$(corner).txt, \
	    flow/handoff/constraints.tcl,$(HANDOFF_WORK)/sdc_hawfinch_lane_$(corner).log) &&) \
	cat $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/latency_hawfinch_$(mode)_$(corner).txt)) \
	  > $(HANDOFF)/sdc/latency.txt

# TIMING MODELS
handoff-lib: handoff-sdc
	@mkdir -p $(HANDOFF)/lib && \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_session,model hawfinch $(mode) $(corner), \
	    $(call handoff_top,$(corner)) HANDOFF_SDC=$(HANDOFF)/sdc/hawfinch_$(mode)_$(corner).sdc HANDOFF_DROP="$(HANDOFF_DROP)" \
	    HANDOFF_LIBRARY=hawfinch_$(mode)_$(corner) HANDOFF_OUT=$(HANDOFF)/lib/hawfinch_$(mode)_$(corner).lib, \
	    flow/handoff/model.tcl,$(HANDOFF_WORK)/lib_hawfinch_$(mode)_$(corner).log) &&) \
	  $(call handoff_session,model hawfinch_lane $(corner), \
	    $(call handoff_lane,$(corner)) HANDOFF_SDC=$(HANDOFF_WORK)/hawfinch_lane_$(corner).sdc HANDOFF_DROP="$(HANDOFF_DROP)" \
	    HANDOFF_LIBRARY=hawfinch_lane_$(corner) HANDOFF_OUT=$(HANDOFF)/lib/hawfinch_lane_$(corner).lib, \
	    flow/handoff/model.tcl,$(HANDOFF_WORK)/lib_hawfinch_lane_$(corner).log) &&) true

# ABSTRACTS
handoff-lef: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)/lef $(HANDOFF_WORK) && \
	$(call handoff_session,abstract hawfinch, \
	  HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_TOP_LAYER=$(HANDOFF_LAYER_top) HANDOFF_OUT=$(HANDOFF)/lef/hawfinch.lef, \
	  flow/handoff/abstract.tcl,$(HANDOFF_WORK)/lef_hawfinch.log) && \
	$(call handoff_session,abstract hawfinch_lane, \
	  HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_TOP_LAYER=$(HANDOFF_LAYER_lane) HANDOFF_OUT=$(HANDOFF)/lef/hawfinch_lane.lef, \
	  flow/handoff/abstract.tcl,$(HANDOFF_WORK)/lef_hawfinch_lane.log)

# LAYOUT, NETLISTS AND PARASITICS
# The top's GDS already holds the lane's, merged by the flow. The top's
# netlist takes the lane's module in front of its own, so that it stands
# alone. The kit's extraction rules hold one corner, so one SPEF a level
# serves every timing corner, and a corner whose file differs fails.
handoff-gds: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)/gds && echo "hand-off: GDS" && \
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gds/hawfinch.gds && \
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/gds/hawfinch_lane.gds

handoff-netlist: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)/netlist && echo "hand-off: netlists" && \
	cat $(LANE_RESULTS)/6_final.v $(TOP_SIGNOFF_OUT)/layout/final.v > $(HANDOFF)/netlist/hawfinch.v && \
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/netlist/hawfinch_lane.v

handoff-spef: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)/spef && echo "hand-off: parasitics" && \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cmp $(TOP_SIGNOFF_OUT)/parasitics/SS.spef $(TOP_SIGNOFF_OUT)/parasitics/$(CORNER_$(corner)).spef &&) \
	cp $(TOP_SIGNOFF_OUT)/parasitics/SS.spef $(HANDOFF)/spef/hawfinch.spef && \
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/spef/hawfinch_lane.spef

# CHECKS
# Each view read back once. They judge the files in $(HANDOFF) as they
# stand, so a view written by hand can be checked without a rebuild.
.PHONY: handoff-views-check handoff-check-gds handoff-check-lef handoff-check-lib handoff-check-sdc
handoff-check: handoff-views-check
handoff-views-check:
	@$(MAKE) --no-print-directory -k handoff-check-gds handoff-check-lef handoff-check-lib handoff-check-sdc

HANDOFF_PYTHON ?= $(PYTHON)

handoff-check-gds:
	@$(call own_check,handoff_gds, \
	  $(HANDOFF_PYTHON) checks/handoff_gds.py $(HANDOFF)/gds/hawfinch.gds $(HANDOFF)/gds/hawfinch_lane.gds $(HANDOFF)/netlist/hawfinch.v)

handoff-check-lef:
	@$(call own_check,handoff_lef, \
	  failed=0; \
	  $(HANDOFF_PYTHON) checks/handoff_abstract.py top $(HANDOFF)/lef/hawfinch.lef $(HANDOFF_TECH_LEF) \
	    $(HANDOFF)/netlist/hawfinch.v $(HANDOFF_LAYER_top) "$(HANDOFF_SUPPLY_top)" || failed=1; \
	  $(HANDOFF_PYTHON) checks/handoff_abstract.py lane $(HANDOFF)/lef/hawfinch_lane.lef $(HANDOFF_TECH_LEF) \
	    $(HANDOFF)/netlist/hawfinch_lane.v $(HANDOFF_LAYER_lane) "$(HANDOFF_SUPPLY_lane)" || failed=1; \
	  test $$failed -eq 0)

# $(call handoff_verdict,LOG,PATTERN): prints the log's items, and fails
# where it holds no passing verdict.
handoff_verdict = grep -E '^(pass|FAIL|HANDOFF) ' $(1); grep -qE '^HANDOFF $(2) PASS' $(1)

# The model against the full design: the flat hand-off netlist with its
# parasitics, under the constraints that the model was written from.
HANDOFF_CHECK_WORK = $(HANDOFF)/check
handoff_model_full_top = HANDOFF_DESIGN=hawfinch HANDOFF_NETLIST=$(HANDOFF)/netlist/hawfinch.v \
  HANDOFF_SPEF=$(HANDOFF)/spef/hawfinch.spef HANDOFF_BLOCK=hawfinch_lane HANDOFF_BLOCK_SPEF=$(HANDOFF)/spef/hawfinch_lane.spef
handoff_model_full_lane = HANDOFF_DESIGN=hawfinch_lane HANDOFF_NETLIST=$(HANDOFF)/netlist/hawfinch_lane.v \
  HANDOFF_SPEF=$(HANDOFF)/spef/hawfinch_lane.spef HANDOFF_BLOCK= HANDOFF_BLOCK_SPEF=
# $(call handoff_model_pair,LEVEL,DESIGN,MODE,CORNER,SDC)
handoff_model_pair = \
  $(call handoff_model_full_$(1)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_SDC=$(5) HANDOFF_DROP="$(HANDOFF_DROP)" \
    HANDOFF_WORK=$(HANDOFF_CHECK_WORK) HANDOFF_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE_PS) HANDOFF_SIDE=full \
    HANDOFF_LIBS="$(call cell_libs,$(CORNER_$(4))) $(MACRO_LIBS)" \
    $(call pnr_script,checks/handoff_models.tcl,$(HANDOFF_CHECK_WORK)/model_$(2)_$(3)_$(4)_full.log); \
  $(call handoff_verdict,$(HANDOFF_CHECK_WORK)/model_$(2)_$(3)_$(4)_full.log,MODEL) || failed=1; \
  $(call handoff_model_full_$(1)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_SDC=$(5) HANDOFF_DROP="$(HANDOFF_DROP)" \
    HANDOFF_WORK=$(HANDOFF_CHECK_WORK) HANDOFF_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE_PS) HANDOFF_SIDE=model \
    HANDOFF_LIBS="$(call cell_libs,$(CORNER_$(4))) $(HANDOFF)/lib/$(2)_$(if $(filter top,$(1)),$(3)_)$(4).lib" \
    $(call pnr_script,checks/handoff_models.tcl,$(HANDOFF_CHECK_WORK)/model_$(2)_$(3)_$(4)_model.log); \
  $(call handoff_verdict,$(HANDOFF_CHECK_WORK)/model_$(2)_$(3)_$(4)_model.log,MODEL) || failed=1;

handoff-check-lib:
	@mkdir -p $(HANDOFF_CHECK_WORK) && $(call own_check,handoff_models, \
	  failed=0; \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_model_pair,top,hawfinch,$(mode),$(corner),$(HANDOFF)/sdc/hawfinch_$(mode)_$(corner).sdc)) \
	    $(call handoff_model_pair,lane,hawfinch_lane,$(HANDOFF_LANE_MODE),$(corner),$(HANDOFF_WORK)/hawfinch_lane_$(corner).sdc)) \
	  test $$failed -eq 0)

# The hand-off constraints against the project's on the routed top: the
# project's run writes its port slacks, and the hand-off run compares. Each
# port's slack under the plain file may not exceed the project's by more
# than the tolerance, and may not be negative.
# $(call handoff_sdc_pair,MODE,CORNER)
handoff_sdc_pair = \
  $(call handoff_top,$(2)) HANDOFF_LOAD=flow/handoff/load.tcl HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_CHECK_SDC="$(call handoff_top_sdc,$(1))" HANDOFF_CHECK_WRITE=$(HANDOFF_CHECK_WORK)/slack_$(1)_$(2).txt \
    $(call pnr_script,checks/handoff_constraints.tcl,$(HANDOFF_CHECK_WORK)/sdc_$(1)_$(2)_project.log) || \
    { grep -E '^(FAIL|HANDOFF) ' $(HANDOFF_CHECK_WORK)/sdc_$(1)_$(2)_project.log; tail -3 $(HANDOFF_CHECK_WORK)/sdc_$(1)_$(2)_project.log; failed=1; }; \
  $(call handoff_top,$(2)) HANDOFF_LOAD=flow/handoff/load.tcl HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_CHECK_SDC=$(HANDOFF)/sdc/hawfinch_$(1)_$(2).sdc HANDOFF_CHECK_AGAINST=$(HANDOFF_CHECK_WORK)/slack_$(1)_$(2).txt \
    HANDOFF_CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE_PS) \
    $(call pnr_script,checks/handoff_constraints.tcl,$(HANDOFF_CHECK_WORK)/sdc_$(1)_$(2).log); \
  $(call handoff_verdict,$(HANDOFF_CHECK_WORK)/sdc_$(1)_$(2).log,SDC) || failed=1;

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_WORK) && $(call own_check,handoff_sdc, \
	  failed=0; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_pair,$(mode),$(corner)))) \
	  test $$failed -eq 0)

# The plain constraints written afresh from the routed levels and judged in
# every mode at every corner, for make signoff.
.PHONY: handoff-timing
handoff-timing: handoff-sdc
	@$(MAKE) --no-print-directory handoff-check-sdc
