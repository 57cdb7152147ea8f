include flow/common/platform.mk
include tools/tools.mk

BUILD ?= build
STAMPS = $(BUILD)/stamps
SIGNOFF ?= signoff
PYTHON ?= python3
export HAWFINCH_ROOT := $(CURDIR)

.PHONY: units unit-lane unit-clocking unit-control unit-engine rate-switch all synth lane top test signoff model bench bench-lane bench-top early early-lane early-top early-top-synth \
  checks flow-check floorplan-check floorplan-lane floorplan-top clocked-check equivalence \
  lane-synth lane-place lane-views top-synth top-place top-picture signoff-lane signoff-top clean

all: top

# CONTENT STAMPS
# A stage runs again when the content of its inputs differs from that of
# its last good run, whatever the files' dates say. Each stage lists the
# stamps of the stages before it among its inputs. The thread count counts
# as an input, since the layout depends on it.
digest = { sha256sum $(sort $(1)); echo THREADS=$(THREADS); } | sha256sum | cut -d' ' -f1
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

LANE_PLACE_INPUTS = $(RULES) $(STAMPS)/lane-synth $(wildcard flow/lane/* flow/common/*) $(wildcard constraints/hawfinch_lane/*)
lane-place: lane-synth
	@$(call unchanged,lane-place,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_place.odb) || { \
	  echo "layout: hawfinch_lane to placement" && rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects && \
	  $(call layout,flow/lane/config.mk,$(LANE_WORK),SYNTH_NETLIST_FILES=$(abspath $(LANE_SYNTH))/hawfinch_lane.v place) \
	    > $(LANE_WORK).log 2>&1 && \
	  PLACED_DB=$(LANE_RESULTS)/3_place.odb $(call pnr_script,flow/common/write_def.tcl,$(LANE_WORK)/write_def.log) && \
	  $(call record,lane-place,$(LANE_PLACE_INPUTS)); } || { tail -20 $(LANE_WORK).log; exit 1; }

# $(call lane_views,OUT_DIR,DB,SPEF)
# One session a corner, so that no view takes another corner's clock to output. Without a SPEF the
# views come from the placed lane (flow/lane/views.tcl).
lane_views = mkdir -p $(1) && \
  $(foreach corner,$(VIEW_CORNERS),echo "views: hawfinch_lane $(corner) in $(notdir $(1))" && \
    VIEW_CORNER=$(corner) VIEW_MODE=func_a VIEW_OUT=$(1) VIEW_DB=$(2) $(if $(3),VIEW_SPEF=$(3)) \
    VIEW_LIBS="$(call cell_libs,$(CORNER_$(corner)))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    TECH_LEF=$(word 1,$(SYNTH_LEFS)) SC_LEFS="$(wordlist 2,4,$(SYNTH_LEFS))" \
    $(call pnr_script,flow/lane/views.tcl,$(1)/$(corner).log) &&) true

LANE_VIEWS_INPUTS = $(RULES) $(STAMPS)/lane-route flow/lane/views.tcl
lane-views: lane-route
	@$(call unchanged,lane-views,$(LANE_VIEWS_INPUTS),$(LANE_VIEWS)/hawfinch_lane.lef) || { \
	  $(call lane_views,$(LANE_VIEWS),$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef) && \
	  $(call record,lane-views,$(LANE_VIEWS_INPUTS)); }

# Views of the placed lane let CI judge the top's constraints without routing the lane.
LANE_EARLY_VIEWS = $(LANE_WORK)/early_views
LANE_EARLY_VIEWS_INPUTS = $(RULES) $(STAMPS)/lane-place flow/lane/views.tcl flow/common/parasitics.tcl
.PHONY: lane-early-views
lane-early-views: lane-place
	@$(call unchanged,lane-early-views,$(LANE_EARLY_VIEWS_INPUTS),$(LANE_EARLY_VIEWS)/hawfinch_lane.lef) || { \
	  $(call lane_views,$(LANE_EARLY_VIEWS),$(LANE_RESULTS)/3_place.odb,) && \
	  $(call record,lane-early-views,$(LANE_EARLY_VIEWS_INPUTS)); }

# The route starts from the stamped placement, so the flow is told that its
# netlist and constraints are older than the placed database.
LANE_ROUTE_INPUTS = $(LANE_PLACE_INPUTS) $(STAMPS)/lane-place
.PHONY: lane-route
lane-route: lane-place
	@$(call unchanged,lane-route,$(LANE_ROUTE_INPUTS),$(LANE_RESULTS)/6_final.gds) || { \
	  echo "layout: hawfinch_lane to GDS" && \
	  $(call layout,flow/lane/config.mk,$(LANE_WORK),SYNTH_NETLIST_FILES=$(abspath $(LANE_SYNTH))/hawfinch_lane.v \
	    -o $(abspath $(LANE_RESULTS))/1_2_yosys.v -o $(abspath $(LANE_RESULTS))/1_2_yosys.sdc finish) \
	    > $(LANE_WORK)_route.log 2>&1 && \
	  grep -E '^lane (slow|fast)' $(LANE_WORK)/logs/asap7/hawfinch_lane/base/6_report.log && \
	  $(call record,lane-route,$(LANE_ROUTE_INPUTS)); } || { tail -20 $(LANE_WORK)_route.log; exit 1; }

# The open OpenROAD draws the picture from the routed DEF.
.PHONY: lane-picture
lane-picture: lane-route
	PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def PICTURE_PNG=$(LANE_WORK)/hawfinch_lane_route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/lane/picture.tcl > $(LANE_WORK)/picture.log 2>&1

# The routed netlist against its RTL. Only a proof passes.
.PHONY: lane-route-equivalence
lane-route-equivalence: lane-route
	@rm -rf $(LANE_WORK)/equivalence_route
	@$(call equivalence,hawfinch_lane,$(LANE_RTL),$(LANE_RESULTS)/6_final.v,$(LANE_WORK)/equivalence_route); status=$$?; \
	  tail -1 $(abspath $(LANE_WORK))/equivalence_route/run.log; exit $$status

lane: lane-route lane-views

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

TOP_PLACE_INPUTS = $(RULES) $(STAMPS)/top-synth $(STAMPS)/lane-views $(wildcard flow/top/* flow/common/*) $(wildcard constraints/hawfinch/*)
top-place: top-synth lane-views
	@$(call unchanged,top-place,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb) || { \
	  echo "layout: hawfinch to placement" && rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects && \
	  $(call layout,flow/top/config.mk,$(TOP_WORK),TOP_NETLIST=$(abspath $(TOP_SYNTH))/hawfinch.v \
	    TOP_SDC=$(abspath flow/top/constraints.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) place) \
	    > $(TOP_WORK).log 2>&1 && \
	  PLACED_DB=$(TOP_RESULTS)/3_place.odb $(call pnr_script,flow/common/write_def.tcl,$(TOP_WORK)/def.log) && \
	  REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc REPORT_OUT=$(TOP_WORK)/place_report.txt \
	    REPORT_LIBS="$(REPORT_LIBS)" $(call pnr_script,flow/top/report.tcl,$(TOP_WORK)/report.log) && \
	  cat $(TOP_WORK)/place_report.txt && \
	  $(call record,top-place,$(TOP_PLACE_INPUTS)); } || { tail -20 $(TOP_WORK).log; exit 1; }

REPORT_LIBS = $(call cell_libs,SS) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_slow.lib

# The route starts from the stamped placement, as the lane's does.
TOP_ROUTE_INPUTS = $(TOP_PLACE_INPUTS) $(STAMPS)/top-place $(STAMPS)/lane-route
.PHONY: top-route
top-route: top-place lane-route
	@$(call unchanged,top-route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/6_final.gds) || { \
	  echo "layout: hawfinch to GDS" && \
	  $(call layout,flow/top/config.mk,$(TOP_WORK),TOP_NETLIST=$(abspath $(TOP_SYNTH))/hawfinch.v \
	    TOP_SDC=$(abspath flow/top/constraints.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	    LANE_GDS=$(abspath $(LANE_RESULTS))/6_final.gds \
	    -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc finish) \
	    > $(TOP_WORK)_route.log 2>&1 && \
	  $(call record,top-route,$(TOP_ROUTE_INPUTS)); } || { tail -20 $(TOP_WORK)_route.log; exit 1; }

# The pictures come from the open OpenROAD, which reads the DEF.
PICTURE_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(LANE_VIEWS)/hawfinch_lane.lef
.PHONY: top-place-picture
top-place-picture: top-place
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(TOP_WORK)/hawfinch_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1

top-picture: top-route
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(TOP_WORK)/hawfinch_route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/top/picture.tcl > $(TOP_WORK)/picture_route.log 2>&1

top: top-route top-picture


synth: lane-synth top-synth

# CHECKS
# $(call own_check,KEY,COMMAND)
# A failing check passes only while signoff/pending lists its key as a known
# miss, and a listed check that passes fails until its row is removed. With
# RELEASE=1 nothing may stay open, so a listed miss fails as well.
pending_row = awk -v key=$(1) '$$1 == key { found = 1 } END { exit !found }' signoff/pending
own_check = if $(2); then \
    if $(call pending_row,$(1)); then echo "$(1): passes, remove its row from signoff/pending"; exit 1; fi; \
  else \
    if $(call pending_row,$(1)); then \
      echo "$(1): known miss, listed in signoff/pending"; $(if $(filter 1,$(RELEASE)),echo "$(1): a release allows no listed miss"; exit 1,true); \
    else exit 1; fi; \
  fi

# The placed lane in each mode: searches in the SDC that find nothing,
# unconstrained endpoints, illegal cells or macros and open supplies.
LANE_MODES = func_a func_b scan
FLOW_CHECKS = $(addprefix flow-check-,$(LANE_MODES))
.PHONY: $(FLOW_CHECKS)
flow-check: $(FLOW_CHECKS)
$(FLOW_CHECKS): flow-check-%: lane-place
	@$(call own_check,flow_check_lane, \
	  FLOW_CHECK_MODE=$* FLOW_CHECK_DB=$(LANE_RESULTS)/3_place.odb FLOW_CHECK_LIBS="$(call cell_libs,SS)" \
	  FLOW_CHECK_SDC="$(addprefix constraints/hawfinch_lane/,$*.sdc environment.sdc ports.sdc)" \
	  FLOW_CHECK_REPORT=$(LANE_WORK)/flow_check_$*.rpt \
	  $(call pnr_script,checks/flow_check.tcl,$(LANE_WORK)/flow_check_$*.log); status=$$?; \
	  grep -E '^(unmatched|timing set-up|placement|supply|grid|  |FLOW CHECK)' $(LANE_WORK)/flow_check_$*.log | head -40; \
	  test $$status -eq 0)

floorplan-lane: lane-place
	@$(call own_check,floorplan_lane, \
	  FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_RESULTS)/3_place.odb FLOORPLAN_CONFIG=flow/lane/config.mk \
	  $(call pnr_script,checks/floorplan_check.tcl,$(LANE_WORK)/floorplan_check.log); status=$$?; \
	  grep -E '^(FAIL|FLOORPLAN)' $(LANE_WORK)/floorplan_check.log; test $$status -eq 0)

# The top's chains are held to the longest chain of the lane's placed netlist.
FLOORPLAN_TOP_NEEDS ?= top-place
FLOORPLAN_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
floorplan-top: $(FLOORPLAN_TOP_NEEDS)
	@mkdir -p $(TOP_WORK) && $(call own_check,floorplan_top, \
	  lane_longest=$$($(PYTHON) tests/netlist/scan_chains.py --lane $(LANE_RESULTS)/3_place.v --package $(TOP_WORK)/lane_chains.sv | \
	    awk '/^chain lane / { if ($$4 > longest) longest = $$4 } END { print longest + 0 }'); \
	  FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(FLOORPLAN_TOP_DB) FLOORPLAN_CONFIG=flow/top/config.mk FLOORPLAN_LANE_LONGEST=$$lane_longest \
	  $(call pnr_script,checks/floorplan_check.tcl,$(TOP_WORK)/floorplan_check.log); status=$$?; \
	  grep -E '^(FAIL|info  scan|FLOORPLAN)' $(TOP_WORK)/floorplan_check.log || tail -5 $(TOP_WORK)/floorplan_check.log; test $$status -eq 0)

floorplan-check: floorplan-lane floorplan-top

# Every lane-clock register must see a rising edge of the selected source in
# each functional mode. The open OpenROAD runs it, since it times clock gates
# as sign-off does. It walks the top's synthesized netlist, in which a lane is
# only a clock pin, so the placed lane's views serve and CI can run it.
CHECK_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(LANE_EARLY_VIEWS)/hawfinch_lane.lef
CHECK_LIBS = $(call cell_libs,SS) $(MACRO_LIBS) $(LANE_EARLY_VIEWS)/hawfinch_lane_slow.lib
CHECK_SDC = $(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc)
CHECK_ROOT = u_lane_clock_select.u_select/Y
CHECK_CLOCK_func_a = clk_a
CHECK_CLOCK_func_b = clk_b
CLOCKED_CHECKS = $(addprefix clocked-,func_a func_b)
.PHONY: $(CLOCKED_CHECKS)
clocked-check: $(CLOCKED_CHECKS)
CLOCKED_NEEDS ?= top-synth lane-early-views
$(CLOCKED_CHECKS): clocked-%: $(CLOCKED_NEEDS)
	@mkdir -p $(TOP_WORK) && $(call own_check,clocked_registers, \
	  CHECK_TOP=hawfinch CHECK_NETLIST=$(TOP_SYNTH)/hawfinch.v CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
	  CHECK_SDC="$(CHECK_SDC) constraints/hawfinch/$*.sdc" CHECK_MODE=$* CHECK_CLOCK=$(CHECK_CLOCK_$*) \
	  CHECK_ROOT=$(CHECK_ROOT) openroad -no_init -no_splash -threads $(THREADS) -exit checks/clocked_registers.tcl \
	    > $(TOP_WORK)/clocked_$*.log 2>&1; status=$$?; \
	  grep -E '^(clocked registers|  not clocked|CLOCKED)' $(TOP_WORK)/clocked_$*.log || tail -5 $(TOP_WORK)/clocked_$*.log; \
	  test $$status -eq 0)

checks: floorplan-check clocked-check

# Flat timing, the lane clock, the physical summary and the netlist
# simulations judge the final layouts and the sign-off outputs of both levels.
include checks/timing.mk
include checks/physical.mk
include tests/netlist/netlist.mk
include flow/handoff/handoff.mk

# Release 1.1's functional ECO on release 1.0's routed top (flow/eco/ and
# its patch series in eco/) runs at commit e00dbcf. Its changes are part of
# the tree since release 1.2, which lays the top out anew, so the ECO's stage
# is outside the build and CI.

# The placed lane's netlist against its RTL. Only a proof passes.
equivalence: lane-place
	@$(if $(value equivalence),true,echo "equivalence: tools/tools.mk names no equivalence command"; exit 1)
	@rm -rf $(LANE_WORK)/equivalence
	@$(call equivalence,hawfinch_lane,$(LANE_RTL),$(LANE_RESULTS)/3_place.v,$(LANE_WORK)/equivalence); status=$$?; \
	  tail -1 $(abspath $(LANE_WORK))/equivalence/run.log; exit $$status

# MODEL
model:
	$(PYTHON) -m pytest -q model tests/engine/test_engine_model.py

# UNIT BENCHES
# The units' own benches and the rate-switch acceptance test, on the RTL.
# Each prints BENCH PASS, or a count with none failed, as its last judged line.
UNIT_OUT = $(BUILD)/units
VERILATE = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

unit-lane:
	@mkdir -p $(UNIT_OUT)
	$(VERILATE) --top-module hawfinch_lane_tb --Mdir $(UNIT_OUT)/lane $(LANE_RTL) tests/lane/hawfinch_lane_tb.sv > $(UNIT_OUT)/lane.build.log 2>&1
	$(UNIT_OUT)/lane/Vhawfinch_lane_tb +seed=1 > $(UNIT_OUT)/lane.log
	grep -v '^-' $(UNIT_OUT)/lane.log | tail -n 1 | grep -qE '^[1-9][0-9]* passed, 0 failed$$'

unit-clocking:
	sh tests/clocking/run.sh 1 $(BUILD) > /dev/null

unit-control:
	@mkdir -p $(UNIT_OUT)
	$(foreach bench,control_tb receiver_tb switch_tb,\
	  $(VERILATE) --top-module $(bench) -f tests/control/$(bench).f --Mdir $(UNIT_OUT)/$(bench) -o $(bench) > $(UNIT_OUT)/$(bench).build.log 2>&1 && \
	  $(UNIT_OUT)/$(bench)/$(bench) > $(UNIT_OUT)/$(bench).log && \
	  grep -v '^-' $(UNIT_OUT)/$(bench).log | tail -n 1 | grep -qx 'BENCH PASS' &&) true

ENGINE_UNIT = rtl/common/hawfinch_pkg.sv $(sort $(wildcard rtl/top/hawfinch_engine*.sv)) rtl/top/hawfinch_loader.sv \
  rtl/memory/hawfinch_covariance_memory.sv rtl/memory/hawfinch_table_memory.sv \
  sim/macros/fakeram7_128x64.v sim/macros/fakeram7_256x32.v tests/engine/hawfinch_engine_tb.sv
unit-engine:
	@mkdir -p $(UNIT_OUT)
	$(VERILATE) --timescale 1ns/1ps --top-module hawfinch_engine_tb --Mdir $(UNIT_OUT)/engine $(ENGINE_UNIT) > $(UNIT_OUT)/engine.build.log 2>&1
	$(UNIT_OUT)/engine/Vhawfinch_engine_tb > $(UNIT_OUT)/engine.log
	grep -v '^-' $(UNIT_OUT)/engine.log | tail -n 1 | grep -qx 'BENCH PASS'

rate-switch:
	BUILD_DIR=$(BUILD) sh tests/rate_switch/run.sh > /dev/null

units: unit-lane unit-clocking unit-control unit-engine rate-switch

# RANDOM START STATES
# The top bench's reset runs on the RTL with the design's registers and
# memories started from values drawn from each seed. The output registers
# before the first clock edge must differ from seed to seed and hold no X,
# or the start was not random.
RANDOM_SEEDS ?= 1 2 3 4 5 6
RANDOM_TESTS = reset_sample reset_adapt first_access
RANDOM_OUT = $(BUILD)/random_start
RANDOM_FILES = $(sort $(wildcard sim/macros/*.v sim/cells/*.v)) $(TOP_RTL) tb/hawfinch_tb_pkg.sv tb/hawfinch_tb_clocks.sv tb/hawfinch_tb.sv
.PHONY: reset-random
reset-random:
	@mkdir -p $(RANDOM_OUT) && rm -f $(RANDOM_OUT)/*.log
	@printf '%s\n' $(RANDOM_FILES) > $(RANDOM_OUT)/files.f
	@$(call own_check,reset_random, \
	  failed=0; \
	  for seed in $(RANDOM_SEEDS); do for test in $(RANDOM_TESTS); do \
	    log=$(RANDOM_OUT)/$$test.$$seed.log; \
	    $(call random_start_sim,hawfinch_tb,$(RANDOM_OUT)/files.f,$$log,$$seed,hawfinch,+test=$$test +period_ns=0.9042); \
	    status=$$?; last=$$(grep -v '^-' $$log | tail -n 1); \
	    echo "seed $$seed test=$$test: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; grep '^BENCH FAIL' $$log | head -5; fi; \
	  done; done; \
	  starts=$$(for seed in $(RANDOM_SEEDS); do grep -h '^start state' $(RANDOM_OUT)/first_access.$$seed.log; done | sort -u | grep -vc '[xXzZ]'); \
	  echo "start states: $$starts different and known over $(words $(RANDOM_SEEDS)) seeds"; \
	  [ "$$starts" -eq $(words $(RANDOM_SEEDS)) ] || failed=1; \
	  test $$failed -eq 0)

# RESET SWEEPS OF A FRAME TRANSFER
# The top bench sweeps rst_n alone, adp_rst_n alone and both together over every lane clock of a
# fitted frame's transfer. The sweeps run among make signoff's own checks, outside the sign-off
# command's bench runs, since those that reset adp_rst_n need a fit for each point and take minutes.
FRAME_SWEEP_OUT = $(BUILD)/frame_sweep
FRAME_SWEEP_BENCH = $(FRAME_SWEEP_OUT)/obj/Vhawfinch_tb
FRAME_SWEEPS = reset-sweep-frame reset-sweep-frame-adapt reset-sweep-frame-both

# The sweeps share one build of the bench, which the simulator skips while its inputs are unchanged.
# A bench that does not build fails every sweep, listed or not.
.PHONY: frame-sweep-bench $(FRAME_SWEEPS)
frame-sweep-bench:
	@mkdir -p $(FRAME_SWEEP_OUT)
	@$(VERILATE) --timescale 1ns/1ps --top-module hawfinch_tb --Mdir $(FRAME_SWEEP_OUT)/obj $(RANDOM_FILES) \
	  > $(FRAME_SWEEP_OUT)/build.log 2>&1 || { tail -20 $(FRAME_SWEEP_OUT)/build.log; exit 1; }

# reset-sweep-frame-adapt runs +test=sweep_frame_adapt under the own_check key reset_sweep_frame_adapt.
$(FRAME_SWEEPS): reset-sweep-%: frame-sweep-bench
	@$(call own_check,reset_sweep_$(subst -,_,$*), \
	  log=$(FRAME_SWEEP_OUT)/sweep_$(subst -,_,$*).log; \
	  $(FRAME_SWEEP_BENCH) +test=sweep_$(subst -,_,$*) +period_ns=0.9042 > $$log 2>&1; \
	  grep -E '^(BENCH FAIL|FIGURE|frame sweep:)' $$log | head -8; \
	  grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH PASS')

# PROOFS BEHIND THE SURVIVING MUTANTS
# Each task must end in PASS. A task that gives no status, or an undecided one, fails.
PROOF_OUT = $(BUILD)/proof
PROOF_TASKS = exchange_valid engine_engine engine_alpha engine_mac engine_held
.PHONY: proofs
proofs:
	@rm -rf $(PROOF_OUT) && mkdir -p $(PROOF_OUT)
	@$(call own_check,proofs, \
	  sby -f -j $(THREADS) -d $(PROOF_OUT)/exchange_valid tb/proof/exchange_valid.sby > $(PROOF_OUT)/exchange_valid.log 2>&1; \
	  sby -f -j $(THREADS) --prefix $(PROOF_OUT)/engine tb/proof/engine.sby > $(PROOF_OUT)/engine.log 2>&1; \
	  failed=0; \
	  for task in $(PROOF_TASKS); do \
	    status=$$(cat $(PROOF_OUT)/$$task/status 2>/dev/null | head -n 1); \
	    echo "proof $$task: $${status:-no status}"; \
	    echo "$$status" | grep -q '^PASS' || failed=1; \
	  done; \
	  test $$failed -eq 0)

# SIGN-OFF
# Each run has a folder of its own, since a run empties its folder first.
# The bench passes, so its runs include the mutants and the line and branch
# coverage. MUTANTS=0 leaves the mutants out, which saves about ten minutes
# while working.
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS) -D build=$(BUILD)
SIGNOFF_OUT = $(BUILD)/signoff
MUTANTS ?= 1
comma := ,
BENCH_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

bench: bench-lane bench-top

bench-lane:
	$(SIGNOFF_RUN) signoff/hawfinch_lane.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench-lane

bench-top:
	$(SIGNOFF_RUN) signoff/hawfinch.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench-top

early-lane: lane-place
	$(SIGNOFF_RUN) signoff/hawfinch_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early-lane

# CI places only the lane, so it judges the top's constraints on the top's
# synthesized netlist, with the placed lane's views.
early-top-synth: top-synth lane-early-views
	$(SIGNOFF_RUN) signoff/hawfinch.toml -D lane_views=$(LANE_EARLY_VIEWS) --early $(TOP_SYNTH)/hawfinch.v \
	  --out $(SIGNOFF_OUT)/early-top-synth

early-top: top-place
	$(SIGNOFF_RUN) signoff/hawfinch.toml --early $(TOP_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early-top

early: early-lane early-top-synth

# Everything that CI runs. It places the lane and routes nothing. The two bench runs are the longest
# parts. The sign-off command runs each as jobs in as many slots as it has threads: three compiles of
# the bench of about five minutes each (for the bench, coverage and the mutants), then short jobs and
# the mutant runs. With four slots the third compile and every job after it waited for a slot
# (run ci20). So the top's bench run, the longer, gets half the threads, the lane's a quarter and
# the rest the others, and the three go side by side. Their output follows the rest's.
# The rest is one make, since the layout flow's own makefile fails when run in parallel.
CI_PARTS = model units reset-random flow-check equivalence early floorplan-lane clocked-check
CI_OUT = $(BUILD)/ci
CI_BENCHES = bench-top bench-lane
test:
	@mkdir -p $(CI_OUT); top=$$(( $(THREADS) / 2 )); lane=$$(( $(THREADS) / 4 )); \
	  [ $$top -ge 1 ] || top=1; [ $$lane -ge 1 ] || lane=1; \
	  rest=$$(( $(THREADS) - top - lane )); [ $$rest -ge 1 ] || rest=1; \
	  for side in bench-top:$$top bench-lane:$$lane; do \
	    bench=$${side%:*}; { $(MAKE) --no-print-directory $$bench THREADS=$${side#*:} > $(CI_OUT)/$$bench.log 2>&1; \
	      echo $$? > $(CI_OUT)/$$bench.status; } & \
	  done; \
	  $(MAKE) --no-print-directory $(CI_PARTS) THREADS=$$rest; parts=$$?; \
	  wait; benches=0; \
	  for bench in $(CI_BENCHES); do \
	    cat $(CI_OUT)/$$bench.log; test "$$(cat $(CI_OUT)/$$bench.status 2>/dev/null)" = 0 || benches=1; \
	  done; \
	  test $$parts -eq 0 && test $$benches -eq 0

# Both levels to GDS, the whole sign-off of each, then the project's own checks on what the
# sign-off runs leave. The levels check of the top reads the lane's run, so the lane goes first. Every part runs whatever the verdicts before it, so that one run shows
# all. The last lines give each level's verdict and the own-check verdict, and the target fails if
# any of them fails.
# RELEASE=1 holds every level to the release bars, under which nothing may stay open. RECORD=1 has
# each level's run write its figures to runs/signoff.csv, which is then committed for the record
# check of later runs.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
LEVELS_OUT = $(SIGNOFF_OUT)/levels
SIGNOFF_LEVELS = lane top
FINAL_NETLISTS = TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/hawfinch/layout/final.v \
  LANE_FINAL_NETLIST=$(SIGNOFF_OUT)/hawfinch_lane/layout/final.v

signoff:
	@for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(call defined_target,$$check) || echo "own check $$check: no makefile defines it, so make signoff will fail"; \
	done
	@mkdir -p $(LEVELS_OUT); \
	  for level in $(SIGNOFF_LEVELS); do \
	    { $(MAKE) --no-print-directory signoff-$$level 2>&1; echo $$? > $(LEVELS_OUT)/$$level.status; } | tee $(LEVELS_OUT)/$$level.log; \
	  done; \
	  $(MAKE) --no-print-directory own-checks $(FINAL_NETLISTS); own=$$?; \
	  levels=0; verdicts=""; \
	  for level in $(SIGNOFF_LEVELS); do \
	    test "$$(cat $(LEVELS_OUT)/$$level.status)" = 0 || levels=1; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(LEVELS_OUT)/$$level.log | tail -n 1); \
	    verdicts="$$verdicts$${verdicts:+, }$${verdict:-signoff-$$level gave no verdict}"; \
	  done; \
	  echo "LEVELS: $$verdicts"; \
	  echo "$$(cat $(OWN_CHECKS_OUT)/verdict 2>/dev/null || echo 'OWN CHECKS FAIL: no verdict')"; \
	  test $$levels -eq 0 && test $$own -eq 0

signoff-lane: lane
	$(SIGNOFF_RUN) signoff/hawfinch_lane.toml --out $(SIGNOFF_OUT)/hawfinch_lane $(SIGNOFF_FLAGS)

signoff-top: top
	$(SIGNOFF_RUN) signoff/hawfinch.toml --out $(SIGNOFF_OUT)/hawfinch $(SIGNOFF_FLAGS)

# OWN CHECKS
# Each check runs in a make of its own, so that every one runs and reports. A check that misses on
# a row of signoff/pending passes with a notice, as the sign-off command's SIGNOFF OPEN does, and
# the verdict names such checks by their keys.
OWN_SIGNOFF_CHECKS = flat-timing lane-clock-check slvt-check utilization-check channel-check ir-sum-check \
  floorplan-top clocked-check scan-shift reset-x rate-switch-netlist rate-switch-timed clock-gates \
  $(FRAME_SWEEPS) proofs $(OWN_SIGNOFF_EXTRA)

# Own checks that the included makefiles define join here, or by OWN_SIGNOFF_EXTRA += TARGET in
# their own makefile. A name that no makefile defines fails the own checks.
OWN_SIGNOFF_EXTRA += handoff-timing

# $(call defined_target,TARGET)
# Fails unless a makefile gives TARGET a rule. The database is printed with nothing built.
defined_target = $(MAKE) --no-print-directory -pq .DEFAULT 2>/dev/null | awk -v name=$(1) \
  '/^\# Not a target:/ { skip = 1; next } !skip && index($$0, name ":") == 1 && substr($$0, length(name) + 2, 1) != "=" { found = 1 } \
  { skip = 0 } END { exit !found }'

OWN_CHECKS_OUT = $(SIGNOFF_OUT)/own_checks
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECKS_OUT) && rm -f $(OWN_CHECKS_OUT)/*; failed=""; \
	  for check in $(OWN_SIGNOFF_CHECKS); do \
	    if ! $(call defined_target,$$check); then \
	      echo "$$check: no makefile defines this own check"; failed="$$failed $$check"; continue; \
	    fi; \
	    { $(MAKE) --no-print-directory $$check 2>&1; echo $$? > $(OWN_CHECKS_OUT)/$$check.status; } | tee $(OWN_CHECKS_OUT)/$$check.log; \
	    test "$$(cat $(OWN_CHECKS_OUT)/$$check.status)" = 0 || failed="$$failed $$check"; \
	  done; \
	  misses=$$(cat $(OWN_CHECKS_OUT)/*.log /dev/null | sed -n 's/^\([^ :]*\): known miss, listed in signoff\/pending$$/\1/p' | sort -u | xargs); \
	  if [ -n "$$failed" ]; then verdict="OWN CHECKS FAIL:$$failed$${misses:+ (listed misses: $$misses)}"; \
	  elif [ -n "$$misses" ]; then verdict="OWN CHECKS PASS WITH LISTED MISSES: $$misses"; \
	  else verdict="OWN CHECKS PASS"; fi; \
	  echo "$$verdict" | tee $(OWN_CHECKS_OUT)/verdict; test -z "$$failed"

clean:
	rm -rf $(STAMPS) $(LANE_SYNTH) $(TOP_SYNTH) $(LANE_WORK) $(TOP_WORK) $(LANE_WORK).log $(TOP_WORK).log $(SIGNOFF_OUT)
