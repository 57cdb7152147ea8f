# RELEASE 1.1: THE FIRST FUNCTIONAL ECO
# Release 1.0's RTL and scripts stay as they are, so the targets above still
# build its database. The ECO's RTL and test changes are the patch series in
# eco/, applied in the order of eco/series to a copy of the tree in
# $(ECO_SRC). The stage then changes release 1.0's routed top, and the
# lanes stay release 1.0's.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_SYNTH = $(ECO)/synth
ECO_RESULTS = $(ECO)/results
ECO_SERIES = $(addprefix eco/,$(shell cat eco/series))
ECO_TREE = Makefile design.json $(shell find checks constraints doc eco flow model rtl signoff sim tb tests tools \
  -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/hawfinch_eco1

# PATCHED SOURCE
# A hunk that does not apply exactly fails the build. The sign-off command
# reads the patched design from a copy of design.json whose paths lead into
# $(ECO_SRC).
ECO_SOURCE_INPUTS = $(ECO_TREE) eco/series $(ECO_SERIES)
.PHONY: eco-source
eco-source:
	@$(call unchanged,eco-source,$(ECO_SOURCE_INPUTS),$(ECO)/design.json) || { \
	  echo "eco: release 1.0 with $(words $(ECO_SERIES)) patches" && rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  tar -cf - $(ECO_TREE) | tar -xf - -C $(ECO_SRC) && \
	  for patch in $(ECO_SERIES); do \
	    echo "  $$patch"; patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch || \
	      { echo "eco: $$patch does not apply"; exit 1; }; \
	  done && \
	  $(PYTHON) flow/eco/design_paths.py design.json $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO)/design.json && \
	  $(call record,eco-source,$(ECO_SOURCE_INPUTS)); }

# SYNTHESIS
# The patched RTL with release 1.0's script, settings and constraints.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ECO_SYNTH_INPUTS = $(RULES) flow/eco/eco.mk $(STAMPS)/eco-source $(TOP_SDC)
.PHONY: eco-synth
eco-synth: eco-source
	@$(call unchanged,eco-synth,$(ECO_SYNTH_INPUTS),$(ECO_SYNTH)/hawfinch.v) || { \
	  echo "synthesis: hawfinch with the ECO" && \
	  $(call synthesize,hawfinch,$(ECO_SYNTH),$(ECO_RTL),$(TOP_SDC),$(TOP_BOXES),$(MACRO_LIBS)) && \
	  $(call record,eco-synth,$(ECO_SYNTH_INPUTS)); }

# CHANGED POINTS
# Release 1.0's synthesized netlist and the patched one, compared point by point: register inputs,
# macro and lane pins and output ports. The frozen side gets the new registers as free inputs
# first, so that they are compared as well. A sweep over every point names the points that
# differ, and may leave others undecided. Each point that it shows to differ is then cut from its
# logic in copies of both netlists and driven from a new input that both share, and the copies are
# compared in full: a proof that they are equal decides every other point as unchanged. Where the
# comparison shows more points to differ, they are cut as well and it runs again, up to
# ECO_PROOF_ROUNDS times. An undecided point stops the step; it is never taken as unchanged.
ECO_POINTS = $(ECO)/points
ECO_PROOF_ROUNDS = 3
ECO_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(LANE_VIEWS)/hawfinch_lane.lef
ECO_COMPARE_LIBS = $(SYNTH_LIBS) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib
ECO_POINTS_ARGS = --patched $(ECO_SYNTH)/hawfinch.v --lef $(ECO_LEFS) --new-registers $(ECO_POINTS)/new_registers.txt
ECO_POINTS_INPUTS = $(RULES) flow/eco/eco.mk $(STAMPS)/eco-synth $(STAMPS)/top-synth $(STAMPS)/lane-views flow/eco/points.py flow/eco/netlist.py
# $(call eco_point_rounds,DIR)
# The rounds of cut and proof from DIR/differ_0.txt, ending in DIR/changed_points.txt.
eco_point_rounds = round=0; while :; do \
    [ $$round -lt $(ECO_PROOF_ROUNDS) ] || { echo "points: no proof after $(ECO_PROOF_ROUNDS) rounds"; exit 1; }; \
    $(PYTHON) flow/eco/points.py cut --frozen $(ECO_POINTS)/golden.v $(ECO_POINTS_ARGS) --differ $(1)/differ_$$round.txt \
      --out-golden $(1)/cut_$$round.golden.v --out-patched $(1)/cut_$$round.patched.v || exit 1; \
    $(call eco_compare,$(1)/cut_$$round.golden.v,$(1)/cut_$$round.patched.v,$(1)/proof_$$round,$(ECO_COMPARE_LIBS),all) || exit 1; \
    $(PYTHON) flow/eco/points.py proof $(ECO_POINTS_ARGS) --differ $(1)/differ_$$round.txt \
      --report $(1)/proof_$$round/report.json --status $(1)/proof_$$round/status \
      --out $(1)/differ_$$((round + 1)).txt; answer=$$?; \
    round=$$((round + 1)); [ $$answer -eq 3 ] || break; \
  done; [ $$answer -eq 0 ] && \
  $(PYTHON) flow/eco/points.py collect $(ECO_POINTS_ARGS) --differ $(1)/differ_$$round.txt --out $(1)/changed_points.txt

.PHONY: eco-points
eco-points: eco-synth top-synth lane-views
	@$(call unchanged,eco-points,$(ECO_POINTS_INPUTS),$(ECO_POINTS)/changed_points.txt) || { \
	  echo "eco: changed points" && rm -rf $(ECO_POINTS) && mkdir -p $(ECO_POINTS) && \
	  $(PYTHON) flow/eco/points.py golden --frozen $(TOP_SYNTH)/hawfinch.v $(ECO_POINTS_ARGS) --out $(ECO_POINTS)/golden.v && \
	  $(call eco_compare,$(ECO_POINTS)/golden.v,$(ECO_SYNTH)/hawfinch.v,$(ECO_POINTS)/compare,$(ECO_COMPARE_LIBS),points) && \
	  $(PYTHON) flow/eco/points.py sweep $(ECO_POINTS_ARGS) --report $(ECO_POINTS)/compare/report.json \
	    --status $(ECO_POINTS)/compare/status --out $(ECO_POINTS)/differ_0.txt && \
	  { $(call eco_point_rounds,$(ECO_POINTS)); } && \
	  $(call record,eco-points,$(ECO_POINTS_INPUTS)); }

# The step on bad inputs, in $(ECO_POINTS_FAULTS), from the sweep that eco-points made:
#   undecided  its report says 15,355 points are undecided, as on the machine where the step
#              first stopped; the same points have to come out
#   missed     two points that differ are left out of the sweep's list; a second round has to
#              find them, and the same points come out
#   none       the sweep names no point; the proof has to find all of them
#   budget     the proof gets one second, too little to decide; the step has to stop
ECO_POINTS_FAULTS = $(ECO)/points_faults
.PHONY: eco-points-faults
eco-points-faults: eco-points
	@rm -rf $(ECO_POINTS_FAULTS) && mkdir -p $(ECO_POINTS_FAULTS) && failed="" && \
	  for case in undecided missed none budget; do \
	    dir=$(ECO_POINTS_FAULTS)/$$case; mkdir -p $$dir; \
	    case $$case in \
	      undecided) $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["diagnosis"]["undecided"] = 15355; \
	        json.dump(r, open(sys.argv[2], "w"))' $(ECO_POINTS)/compare/report.json $$dir/sweep.json && \
	        $(PYTHON) flow/eco/points.py sweep $(ECO_POINTS_ARGS) --report $$dir/sweep.json \
	          --status $(ECO_POINTS)/compare/status --out $$dir/differ_0.txt > $$dir/log 2>&1 ;; \
	      missed) grep -v -e 'frame_done' -e 'addr_in\[6\]' $(ECO_POINTS)/differ_0.txt > $$dir/differ_0.txt ;; \
	      none) : > $$dir/differ_0.txt ;; \
	      budget) cp $(ECO_POINTS)/differ_0.txt $$dir/differ_0.txt ;; \
	    esac; \
	    $(MAKE) --no-print-directory eco-point-rounds ECO_ROUNDS_DIR=$$dir \
	      $$([ $$case = budget ] && echo EQUIV_WALL_S=1) >> $$dir/log 2>&1; answer=$$?; \
	    if [ $$case = budget ]; then \
	      if [ $$answer -ne 0 ] && grep -q 'undecided, which stops the stage' $$dir/log; then result="stopped, as it should"; \
	      else result="FAILED: the step did not stop"; failed="$$failed $$case"; fi; \
	    elif [ $$answer -eq 0 ] && cmp -s $$dir/changed_points.txt $(ECO_POINTS)/changed_points.txt; then \
	      result="the same $$(wc -l < $$dir/changed_points.txt) points, proof rounds: $$(ls -d $$dir/proof_* | wc -l)"; \
	    else result="FAILED: not the same points"; failed="$$failed $$case"; fi; \
	    echo "points fault $$case: $$result"; \
	  done; \
	  if [ -z "$$failed" ]; then echo "ECO POINTS FAULTS PASS"; else echo "ECO POINTS FAULTS FAIL:$$failed"; exit 1; fi

# One round set on its own, for the faults above.
.PHONY: eco-point-rounds
eco-point-rounds:
	@$(call eco_point_rounds,$(ECO_ROUNDS_DIR))

# THE STAGE
# Release 1.0's routed top takes the changed points' cones, then placement of the new cells
# alone, route of the touched nets, repair, fill and GDS (flow/eco/eco.tcl), with a database
# saved after each step. ECO_START names a step to start again from. The GDS merge reads a
# technology file whose LEF paths are relative to the ECO's DEF, written by the flow's own
# generator.
ECO_FILL_CELLS = $(foreach tag,L R SL,$(addsuffix _ASAP7_75t_$(tag),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_GDS_FILES = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
  $(LANE_RESULTS)/6_final.gds
ECO_STAGE_INPUTS = $(RULES) flow/eco/eco.mk $(STAMPS)/top-route $(STAMPS)/eco-points $(wildcard flow/eco/*.tcl flow/eco/*.py) \
  flow/common/parasitics.tcl
.PHONY: eco-stage
eco-stage: top-route eco-points
	@$(call unchanged,eco-stage,$(ECO_STAGE_INPUTS),$(ECO_RESULTS)/6_final.gds) || { \
	  echo "eco: stage on release 1.0's routed top" && mkdir -p $(ECO_RESULTS) && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(ECO_RESULTS)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_RESULTS) > $(ECO)_lyt.log && \
	  ECO_FROZEN_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO_FROZEN_NETLIST=$(TOP_SYNTH)/hawfinch.v ECO_PATCHED_NETLIST=$(ECO_SYNTH)/hawfinch.v \
	  ECO_POINTS=$(ECO_POINTS)/changed_points.txt ECO_OUT=$(ECO_RESULTS) ECO_PYTHON=$(PYTHON) \
	  ECO_SLOW_LIBS="$(call cell_libs,SS) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib" \
	  ECO_FAST_LIBS="$(call cell_libs,FF) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_fast.lib" \
	  ECO_LEFS="$(ECO_LEFS)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_GDS_FILES="$(ECO_GDS_FILES)" \
	  ECO_KLAYOUT_TECH=$(ECO_RESULTS)/klayout.lyt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(if $(ECO_START),ECO_START=$(ECO_START)) \
	  $(call pnr_script,flow/eco/eco.tcl,$(ECO).log) && \
	  cat $(ECO_RESULTS)/figures.txt && \
	  $(call record,eco-stage,$(ECO_STAGE_INPUTS)); } || { tail -20 $(ECO).log; exit 1; }

# The open OpenROAD draws the picture from the DEF, with the ECO's cells marked. It needs its
# GUI for the marks, offscreen.
.PHONY: eco-picture
eco-picture: eco-stage
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO)/hawfinch_eco.png \
	  PICTURE_CELLS="$(ECO_RESULTS)/cells_added.txt $(ECO_RESULTS)/cells_repair.txt" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) -exit flow/eco/picture.tcl > $(ECO)/picture.log 2>&1

# SIGN-OFF
# The ECO's configuration judges the patched design, the ECO's layout and
# the [frozen] comparison with release 1.0's routed top.
.PHONY: signoff-eco bench-eco
signoff-eco: eco-stage
	$(SIGNOFF_RUN) signoff/hawfinch_eco1.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

bench-eco: eco-source
	$(SIGNOFF_RUN) signoff/hawfinch_eco1.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench-eco

# CI judges the ECO's constraints on its synthesized netlist, as it does the
# top's, with the placed lane's views.
.PHONY: early-eco-synth
early-eco-synth: eco-synth lane-early-views
	$(SIGNOFF_RUN) signoff/hawfinch_eco1.toml -D lane_views=$(LANE_EARLY_VIEWS) --early $(ECO_SYNTH)/hawfinch.v \
	  --out $(SIGNOFF_OUT)/early-eco-synth

# OWN CHECKS ON THE ECO
# Every own check of release 1.0 runs again in the patched copy, on the
# ECO's layout and sign-off outputs with release 1.0's lanes. Paths are
# absolute, since the checks run from $(ECO_SRC).
ECO_CHECKS_OUT = $(SIGNOFF_OUT)/own_checks_eco
ECO_LEVEL_VARS = TOP_RESULTS=$(abspath $(ECO_RESULTS)) TOP_SYNTH=$(abspath $(ECO_SYNTH)) \
  TOP_SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT)) LANE_SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT))/hawfinch_lane \
  TOP_FINAL_NETLIST=$(abspath $(ECO_SIGNOFF_OUT))/layout/final.v \
  LANE_FINAL_NETLIST=$(abspath $(SIGNOFF_OUT))/hawfinch_lane/layout/final.v \
  TOP_FINAL_DB=$(abspath $(ECO_RESULTS))/6_final.odb TOP_FINAL_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
  LANE_RESULTS=$(abspath $(LANE_RESULTS)) LANE_WORK=$(abspath $(LANE_WORK)) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
  LANE_EARLY_VIEWS=$(abspath $(LANE_EARLY_VIEWS)) TOP_WORK=$(abspath $(ECO))/top \
  FLOORPLAN_TOP_DB=$(abspath $(ECO_RESULTS))/6_final.odb FLOORPLAN_TOP_NEEDS= CLOCKED_NEEDS= HANDOFF_LAYOUTS=
# The changed-points step on its bad inputs runs first, in this tree, and a failure of it joins
# the verdict.
.PHONY: own-checks-eco
own-checks-eco:
	@$(MAKE) --no-print-directory eco-points-faults > $(ECO)/points_faults.log 2>&1; faults=$$?; \
	  cat $(ECO)/points_faults.log; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) own-checks BUILD=$(abspath $(ECO))/checks \
	  SIGNOFF_OUT=$(abspath $(ECO))/checks/signoff OWN_CHECKS_OUT=$(abspath $(ECO_CHECKS_OUT)) $(ECO_LEVEL_VARS); own=$$?; \
	  if [ $$faults -ne 0 ]; then \
	    verdict=$$(cat $(ECO_CHECKS_OUT)/verdict 2>/dev/null); \
	    case "$$verdict" in "OWN CHECKS FAIL:"*) verdict="$$verdict eco-points-faults" ;; \
	      *) verdict="OWN CHECKS FAIL: eco-points-faults" ;; esac; \
	    mkdir -p $(ECO_CHECKS_OUT) && echo "$$verdict" | tee $(ECO_CHECKS_OUT)/verdict; \
	  fi; test $$faults -eq 0 && test $$own -eq 0

# HAND-OFF
# make handoff gives release 1.1's views, from the ECO's layout and sign-off
# run. Release 1.0's stay buildable as handoff-1.0.
HANDOFF_1_0 = $(BUILD)/handoff-1.0
.PHONY: handoff handoff-check handoff-1.0 handoff-1.0-check
handoff: eco-stage
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF) $(ECO_LEVEL_VARS)

handoff-check:
	@$(MAKE) --no-print-directory handoff-views-check HANDOFF=$(HANDOFF) $(ECO_LEVEL_VARS)

handoff-1.0:
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_1_0)

handoff-1.0-check:
	@$(MAKE) --no-print-directory handoff-views-check HANDOFF=$(HANDOFF_1_0)
