# NETLIST SIMULATIONS
# Point the two netlist variables at the sign-off outputs to judge those.
TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v
LANE_FINAL_NETLIST ?= $(LANE_RESULTS)/6_final.v
NETLIST_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MACRO_MODELS ?= $(sort $(wildcard sim/macros/*.v))
NETLIST_SIM_DIR = $(BUILD)/netlist
NETLIST_BENCH = tests/netlist
NETLIST_PERIOD = +period_ns=0.9042

.PHONY: scan-shift reset-x rate-switch-netlist netlist-checks

# $(call netlist_files,RUN,NETLISTS,BENCH FILES)
netlist_files = mkdir -p $(NETLIST_SIM_DIR)/$(1) && \
  $(PYTHON) $(NETLIST_BENCH)/file_lists.py --cells $(NETLIST_CELL_MODELS) --out $(NETLIST_SIM_DIR)/$(1) \
    $(addprefix --netlist ,$(2)) $(addprefix --model ,$(NETLIST_MACRO_MODELS)) $(3)

# $(call netlist_run,RUN,BENCH TOP,PLUSARGS,PATTERN OF ITEM LINES,VERDICT WORD)
# A run passes only when the simulator ends normally and the last judged line
# of its log is the bench's pass verdict. Lines starting "- " are progress.
netlist_run = start=$$(date +%s); \
  $(if $(value netlist_sim),$(call netlist_sim,$(2),$(NETLIST_SIM_DIR)/$(1)/files.f,$(NETLIST_SIM_DIR)/$(1)/sim.log,$(3)),\
    echo "tools/tools.mk names no netlist simulation recipe" > $(NETLIST_SIM_DIR)/$(1)/sim.log; false); \
  status=$$?; grep -v '^- ' $(NETLIST_SIM_DIR)/$(1)/sim.log | sed '$$d' | grep -E '$(4)'; \
  echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
  last=$$(grep -v '^- ' $(NETLIST_SIM_DIR)/$(1)/sim.log | tail -n 1); \
  case "$$last" in ("$(5) "*) echo "$$last";; (*) echo "$(5) FAIL (no verdict, the log ends: $$last)";; esac; \
  test $$status -eq 0 && case "$$last" in ("$(5) PASS"*) true;; (*) false;; esac

# $(call scan_shift_level,LEVEL,TRACE ARGUMENTS,NETLISTS,BENCH TOP)
# The chains' lengths and polarities come from tracing the netlist, never
# from the simulation.
scan_shift_level = mkdir -p $(NETLIST_SIM_DIR)/scan_shift_$(1) && \
  { $(PYTHON) $(NETLIST_BENCH)/scan_chains.py $(2) --package $(NETLIST_SIM_DIR)/scan_shift_$(1)/chains.sv \
      > $(NETLIST_SIM_DIR)/scan_shift_$(1)/chains.log; status=$$?; \
    grep -E '^(FAIL|flops|SCAN CHAINS FAIL)' $(NETLIST_SIM_DIR)/scan_shift_$(1)/chains.log; test $$status -eq 0; } && \
  $(call netlist_files,scan_shift_$(1),$(3),$(NETLIST_SIM_DIR)/scan_shift_$(1)/chains.sv \
    $(NETLIST_BENCH)/hawfinch_scan_shift_check.sv $(NETLIST_BENCH)/$(4).sv) && \
  { $(call netlist_run,scan_shift_$(1),$(4),,^(chain|FAIL ),SCAN SHIFT); }

# Every chain of the lane, then every chain of the top with the four lanes in
# it. Both levels run whatever the first gives.
scan-shift:
	@$(call own_check,scan_shift, \
	  { $(call scan_shift_level,lane,--lane $(LANE_FINAL_NETLIST),$(LANE_FINAL_NETLIST),hawfinch_lane_scan_tb); }; \
	  lane=$$?; \
	  { $(call scan_shift_level,top,--lane $(LANE_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST),$(LANE_FINAL_NETLIST) \
	    $(TOP_FINAL_NETLIST),hawfinch_scan_tb); }; \
	  top=$$?; \
	  failed=; [ $$lane -eq 0 ] || failed=lane; [ $$top -eq 0 ] || failed="$${failed:+$$failed and }top"; \
	  if [ -z "$$failed" ]; then echo "SCAN SHIFT PASS (lane and top)"; else echo "SCAN SHIFT FAIL ($$failed)"; false; fi)

# Both resets at their minimum length from an all-X start in func_a.
reset-x:
	@$(call own_check,reset_x, \
	  { $(call netlist_files,reset_x,$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST), \
	      tb/hawfinch_tb_clocks.sv $(NETLIST_BENCH)/hawfinch_reset_x_tb.sv) || { echo "RESET X FAIL (no file list)"; false; }; } && \
	  $(call netlist_run,reset_x,hawfinch_reset_x_tb,$(NETLIST_PERIOD),^(dac|sts_valid|rate_ack|FAIL ),RESET X))

# The rate-switch acceptance test on the top's netlist with the four lanes.
# Its bench files are the RTL run's, but for the names of the watched root,
# register and memory pins.
RATE_SWITCH_BENCH = rtl/common/hawfinch_pkg.sv tb/hawfinch_tb_pkg.sv tb/hawfinch_tb_clocks.sv \
  tests/rate_switch/hawfinch_netlist_pins.sv tests/rate_switch/hawfinch_pulse_monitor.sv \
  tests/rate_switch/hawfinch_rate_switch_tb.sv
RATE_SWITCH_ITEMS = ^(FIGURE|pulse|BENCH FAIL)
rate-switch-netlist:
	@$(call own_check,rate_switch_netlist, \
	  { $(call netlist_files,rate_switch,$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(RATE_SWITCH_BENCH)) || \
	      { echo "BENCH FAIL (no file list)"; false; }; } && \
	  $(call netlist_run,rate_switch,hawfinch_rate_switch_tb,$(NETLIST_PERIOD),$(RATE_SWITCH_ITEMS),BENCH))

# TIMED RATE SWITCH
# The same test with the routed delays and every timing check of the cell
# models on. Each corner has one flat SDF, written from both levels' final
# netlists and extracted parasitics with the lane's own at each instance. SS
# takes the longest delays and FF the shortest.
TOP_FINAL_SPEF ?= $(TOP_RESULTS)/6_final.spef
LANE_FINAL_SPEF ?= $(LANE_RESULTS)/6_final.spef
TIMED_DIR = $(NETLIST_SIM_DIR)/rate_switch_timed
TIMED_SDC = constraints/hawfinch/environment.sdc
TIMED_CORNERS = SS FF
TIMED_DELAYS_SS = max
TIMED_DELAYS_FF = min

# The first stage of every synchronizer samples a level from another clock or
# a pin, so its setup and hold misses are the metastability that the later
# stages are there for. They are counted and printed, not failed. Misses
# before the power-up reset's release are not judged either, because the
# whole design is then in reset and the mux may still pass both sources.
TIMED_WAIVED = _sync\.stage\[0\]\[

# $(call timed_sdf,CORNER)
timed_sdf = SDF_CORNER=$(1) SDF_OUT=$(TIMED_DIR)/$(1).sdf SDF_LIBS="$(call cell_libs,$(1)) $(MACRO_LIBS)" \
  SDF_SDC="$(TIMED_SDC)" SDF_TOP_NETLIST=$(TOP_FINAL_NETLIST) SDF_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
  SDF_TOP_SPEF=$(TOP_FINAL_SPEF) SDF_LANE_SPEF=$(LANE_FINAL_SPEF) \
  $(call pnr_script,$(NETLIST_BENCH)/write_sdf.tcl,$(TIMED_DIR)/sdf_$(1).log); status=$$?; \
  grep -E '^(pass|FAIL|SDF) ' $(TIMED_DIR)/sdf_$(1).log || tail -3 $(TIMED_DIR)/sdf_$(1).log; test $$status -eq 0

# $(call timed_corner,CORNER)
# A corner passes when the simulator ends normally with every cell and net of
# the SDF annotated, the bench's last line is its pass verdict, and no timing
# check outside the waived ones failed.
timed_corner = start=$$(date +%s); log=$(TIMED_DIR)/sim_$(1).log; rows=$(TIMED_DIR)/violations_$(1).txt; \
  $(if $(value timed_netlist_sim),$(call timed_netlist_sim,hawfinch_rate_switch_tb,$(TIMED_DIR)/files.f,$$log,\
    $(NETLIST_PERIOD),$(TIMED_DIR)/$(1).sdf,$(TIMED_DELAYS_$(1)),$(TIMED_DIR)/checks_$(1).txt),\
    echo "tools/tools.mk names no timed simulation recipe" > $$log; false); \
  status=$$?; grep -vE '^- |$(SIM_OWN_LINES)' $$log | sed '$$d' | grep -E '$(RATE_SWITCH_ITEMS)'; \
  echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
  $(call sdf_annotation,$$log) || status=1; \
  last=$$(grep -vE '^- |$(SIM_OWN_LINES)' $$log | tail -n 1); \
  case "$$last" in ("BENCH PASS") echo "$$last";; ("BENCH "*) echo "$$last"; status=1;; \
    (*) echo "BENCH FAIL (no verdict, the log ends: $$last)"; status=1;; esac; \
  from=$$(awk '$$1 == "FIGURE" && $$2 == "judged_from_fs" { print $$3 }' $$log); \
  if [ -z "$$from" ]; then echo "timing checks $(1): FAIL, the bench gave no start"; status=1; \
  elif ! { $(call timing_check_rows,$(TIMED_DIR)/checks_$(1).txt,0); } > $$rows; then \
    echo "timing checks $(1): FAIL, no report"; status=1; \
  else \
    before=$$(awk -v from=$$from '$$1 < from' $$rows | wc -l); \
    waived=$$(awk -v from=$$from '$$1 >= from' $$rows | grep -cE '$(TIMED_WAIVED)'); \
    judged=$$(awk -v from=$$from '$$1 >= from' $$rows | grep -cvE '$(TIMED_WAIVED)'); \
    echo "timing checks $(1): $$judged violations, besides $$waived at synchronizer first stages and $$before before the release"; \
    if [ "$$judged" -ne 0 ]; then status=1; \
      awk -v from=$$from '$$1 >= from' $$rows | grep -vE '$(TIMED_WAIVED)' | head -n 5 | \
        awk '{ sub(/^hawfinch_rate_switch_tb\.dut\./, "", $$2); printf "  %.3f ns %s %s, short by %.1f ps\n", $$1 / 1e6, $$2, $$3, $$5 / 1e3 }'; \
    fi; \
  fi; \
  test $$status -eq 0

# CLOCK GATES
# The static side of the rate switch: pulse width at both gates' clock pins
# and the selected gate's enable setup and hold, in each functional mode at
# SS and FF.
GATES_MODES = func_a func_b
GATES_LIVE_func_a = a
GATES_LIVE_func_b = b
GATES_VIEW_SS = slow
GATES_VIEW_FF = fast

# $(call clock_gates,MODE,CORNER)
clock_gates = GATES_MODE=$(1) GATES_CORNER=$(2) GATES_LIVE=$(GATES_LIVE_$(1)) \
  GATES_LIBS="$(call cell_libs,$(2)) $(MACRO_LIBS) $(LANE_VIEWS)/hawfinch_lane_$(GATES_VIEW_$(2)).lib" \
  GATES_NETLIST=$(TOP_FINAL_NETLIST) GATES_SPEF=$(TOP_FINAL_SPEF) \
  GATES_SDC="$(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc $(1).sdc)" \
  $(call pnr_script,checks/clock_gates.tcl,$(TIMED_DIR)/gates_$(1)_$(2).log) || failed=1; \
  grep -E '^(pass|FAIL|info) ' $(TIMED_DIR)/gates_$(1)_$(2).log; \
  grep -qE '^CLOCK GATES (PASS|FAIL) ' $(TIMED_DIR)/gates_$(1)_$(2).log || \
    { echo "FAIL  $(1) $(2) session    no verdict, see $(TIMED_DIR)/gates_$(1)_$(2).log"; failed=1; };

.PHONY: clock-gates
clock-gates:
	@mkdir -p $(TIMED_DIR) && $(call own_check,clock_gates, \
	  failed=0; $(foreach mode,$(GATES_MODES),$(foreach corner,$(TIMED_CORNERS),$(call clock_gates,$(mode),$(corner)))) \
	  if [ $$failed -eq 0 ]; then echo "CLOCK GATES PASS"; else echo "CLOCK GATES FAIL"; false; fi)

.PHONY: rate-switch-timed
rate-switch-timed:
	@$(call own_check,rate_switch_timed, \
	  { $(call netlist_files,rate_switch_timed,$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(RATE_SWITCH_BENCH)) || \
	      { echo "RATE SWITCH TIMED FAIL (no file list)"; false; }; } && \
	  failed=; $(foreach corner,$(TIMED_CORNERS),echo "corner $(corner)"; \
	    { $(call timed_sdf,$(corner)) && $(call timed_corner,$(corner)); } || failed="$$failed $(corner)";) \
	  if [ -z "$$failed" ]; then echo "RATE SWITCH TIMED PASS ($(TIMED_CORNERS))"; \
	  else echo "RATE SWITCH TIMED FAIL ($$failed )"; false; fi)

netlist-checks: scan-shift reset-x rate-switch-netlist
