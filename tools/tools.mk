THREADS ?= 4

# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SDC_DIR = /opt/signoff

# $(call synthesize,TOP,OUT_DIR,FILES,SDC_FILES,BLACKBOXES,MACRO_LIBS)
synthesize = mkdir -p $(2) && $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) \
  -files "$(3)" -sdc "$(4)" -blackbox "$(5)" -macro_libs "$(6)" \
  -libs "$(SYNTH_LIBS)" -lefs "$(SYNTH_LEFS)" -dont_use "$(SYNTH_DONT_USE)" \
  -sdc_dir $(SYNTH_SDC_DIR) -threads $(THREADS) > $(2)/synth.log 2>&1

# PLACE AND ROUTE
PNR = /usr/local/bin/laypnr

# $(call layout,DESIGN_CONFIG,WORK_HOME,TARGETS)
# The netlist comes from synthesis, so the flow's synthesis step only copies it.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) $(3)

# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR) -threads $(THREADS) -exit -no_splash $(1) > $(2) 2>&1

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck
