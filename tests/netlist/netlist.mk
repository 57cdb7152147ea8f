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

# The rate-switch acceptance test, its bench files unchanged, on the top's
# netlist with the four lanes.
RATE_SWITCH_BENCH = rtl/common/hawfinch_pkg.sv tb/hawfinch_tb_pkg.sv tb/hawfinch_tb_clocks.sv \
  tests/rate_switch/hawfinch_rate_switch_tb.sv
rate-switch-netlist:
	@$(call own_check,rate_switch_netlist, \
	  { $(call netlist_files,rate_switch,$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(RATE_SWITCH_BENCH)) || \
	      { echo "BENCH FAIL (no file list)"; false; }; } && \
	  $(call netlist_run,rate_switch,hawfinch_rate_switch_tb,$(NETLIST_PERIOD),^(FIGURE|BENCH FAIL),BENCH))

netlist-checks: scan-shift reset-x rate-switch-netlist
