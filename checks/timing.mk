# FLAT TIMING ACROSS THE LEVELS
# Both levels' final netlists and extracted parasitics, as their sign-off
# runs leave them. A missing file fails the check, so a caller runs sign-off
# on both levels first.
LANE_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/hawfinch_lane
TOP_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/hawfinch
FLAT_OUT = $(BUILD)/checks
FLAT_SDC = $(addprefix constraints/hawfinch/,clocks.sdc environment.sdc crossings.sdc)
FLAT_MODES = func_a func_b scan
FLAT_CORNERS = SS FF
LANE_CLOCK_MODES = func_a func_b
LANE_CLOCK_ROOT = u_lane_clock_select.u_select/Y
LANE_CLOCK_func_a = clk_a
LANE_CLOCK_func_b = clk_b
LANE_CLOCK_INSERTION_PS = 595
LANE_CLOCK_SKEW_PS = 100

# PORT REFERENCE
# The mode's port budgets count from the top-level reference register of
# each clock, which must sit at the latency that the integration notes
# publish. The figures there are rounded to 0.1 ps, and the sign-off timer
# finds its reference within 0.3 ps of the place-and-route tool's.
PORT_REFERENCE_DOC = doc/integration.rst
PORT_REFERENCE_TOLERANCE_PS = 1
PORT_REFERENCE_CLOCKS_func_a = clk_a clk_adp
PORT_REFERENCE_CLOCKS_func_b = clk_b clk_adp
PORT_REFERENCE_CLOCKS_scan = scan_clk

# $(call flat_session,CHECK,MODE,CORNER)
# One session for each mode and corner. It prints its items and verdict,
# and the log keeps the rest. A session that ends without a verdict, or
# runs past the time limit, fails.
FLAT_SESSION_TIMEOUT = 1200
flat_session = FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_LIBS="$(call cell_libs,$(3)) $(MACRO_LIBS)" \
  FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_LANE_NETLIST=$(LANE_SIGNOFF_OUT)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(3).spef FLAT_LANE_SPEF=$(LANE_SIGNOFF_OUT)/parasitics/$(3).spef \
  FLAT_SDC="$(FLAT_SDC) constraints/hawfinch/$(2).sdc" FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2)_$(3).rpt \
  FLAT_CLOCK=$(LANE_CLOCK_$(2)) FLAT_CLOCK_ROOT=$(LANE_CLOCK_ROOT) \
  FLAT_INSERTION_LIMIT=$(LANE_CLOCK_INSERTION_PS) FLAT_SKEW_LIMIT=$(LANE_CLOCK_SKEW_PS) \
  FLAT_PUBLISHED=$(PORT_REFERENCE_DOC) FLAT_REFERENCE_TOLERANCE=$(PORT_REFERENCE_TOLERANCE_PS) \
  FLAT_REFERENCE_CLOCKS="$(PORT_REFERENCE_CLOCKS_$(2))" \
  timeout $(FLAT_SESSION_TIMEOUT) $(call pnr_script,checks/flat_timing.tcl,$(FLAT_OUT)/$(1)_$(2)_$(3).log) || failed=1; \
  grep -E '^(pass|FAIL|FLAT TIMING|LANE CLOCK) ' $(FLAT_OUT)/$(1)_$(2)_$(3).log; \
  grep -qE '^(FLAT TIMING|LANE CLOCK) (PASS|FAIL) ' $(FLAT_OUT)/$(1)_$(2)_$(3).log || \
    { echo "FAIL  $(2) $(3) session     no verdict, see $(FLAT_OUT)/$(1)_$(2)_$(3).log"; tail -3 $(FLAT_OUT)/$(1)_$(2)_$(3).log; failed=1; };

.PHONY: flat-timing lane-clock-check
flat-timing:
	@mkdir -p $(FLAT_OUT) && $(call own_check,flat_timing, \
	  failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,slack,$(mode),$(corner)))) \
	  if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; false; fi)

lane-clock-check:
	@mkdir -p $(FLAT_OUT) && $(call own_check,lane_clock, \
	  failed=0; $(foreach mode,$(LANE_CLOCK_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,lane_clock,$(mode),$(corner)))) \
	  if [ $$failed -eq 0 ]; then echo "LANE CLOCK PASS"; else echo "LANE CLOCK FAIL"; false; fi)
