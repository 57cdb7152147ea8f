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

# $(call netlist_sim,BENCH_TOP,FILE_LIST,LOG,PLUSARGS)
# Netlists run in four states from X on the kit's cell models, with their timing paths and
# checks off, so every cell switches in zero time.
netlist_sim = $(SIM) sim -f $(2) --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1

# $(call random_start_sim,BENCH_TOP,FILE_LIST,LOG,SEED,MODULE,PLUSARGS)
# RTL in which every variable of MODULE's instances starts from a value drawn from SEED, in two
# states, while the bench runs in four.
random_start_sim = $(SIM) sim -f $(2) --top $(1) --timescale 1ns/1ps --two-state=random:$(4) --two-state-module $(5) \
  --threads $(THREADS) --build-threads $(THREADS) $(6) > $(3) 2>&1

# $(call timed_netlist_sim,BENCH_TOP,FILE_LIST,LOG,PLUSARGS,SDF,DELAYS,CHECK_REPORT)
# The same with the delays of an SDF file annotated below the bench's dut, DELAYS (min or max)
# naming the half of each triple to take. All times, the cell models' included, run on a 1 fs
# grid, negative limits act, and every timing-check violation is written to CHECK_REPORT. Violations
# are only reported, so a register that misses a check keeps a known value.
timed_netlist_sim = rm -f $(7) && $(SIM) sim -f $(2) --top $(1) --timescale-override 1ns/1fs \
  -sdf $(6):$(1).dut=$(5) -neg_tchk -tchk_report $(7) \
  --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1

# Lines of the simulator's own in a log, which come after the bench's verdict.
SIM_OWN_LINES = ^\[(sdf|tchk)\]

# $(call sdf_annotation,LOG)
# One line on how much of the SDF found its place. Fails unless every cell and net was found
# and every line was read.
sdf_annotation = awk 'function field(pattern, text) { \
      if (!match($$0, pattern)) return "-1"; text = substr($$0, RSTART, RLENGTH); gsub(/[^0-9\/]/, "", text); return text } \
  /^\[sdf\]/ { seen = 1; split(field("cells [0-9]+\/[0-9]+"), count, "/"); \
    missing = field("[0-9]+ not found") + 0; loose = field("[0-9]+ unresolved") + 0; errors = field("parse errors [0-9]+") + 0; \
    printf "annotation: %d of %d cells, %d not found, %d nets unresolved, %d lines unread\n", \
      count[1], count[2], missing, loose, errors; \
    ok = count[1] == count[2] && count[2] > 0 && !missing && !loose && !errors } \
  END { if (!seen) print "annotation: no SDF summary in the log"; exit !(seen && ok) }' $(1)

# $(call timing_check_rows,CHECK_REPORT,FROM_FS)
# The violations from FROM_FS on, one a line: time, instance, check, limit and shortfall, in fs.
# Fails where the report is missing.
timing_check_rows = test -f $(1) && awk -F'\t' -v from=$(2) \
  'NR > 1 && $$1 >= from { printf "%s %s %s %s %s\n", $$1, $$2, $$4, $$7, $$8 }' $(1)

# EQUIVALENCE
EQUIV = eqcheck

# $(call equivalence,TOP,RTL_FILES,NETLIST,OUT_DIR)
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one below. Scan outputs are taken off both sides, since the RTL ties them
# low and the stitched chains drive them, and scan_en is held low.
EQUIV_CLOCKS_hawfinch_lane = clk
EQUIV_CLOCKS_hawfinch = clk_a clk_b clk_adp scan_clk
EQUIV_WALL_S = 1800
comma = ,
equivalence = mkdir -p $(4)/in && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
    --findings $(4)/in/ref.found -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 && \
  perl -0pe 's{^(module\s+\S+\s*\()([^;]*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}me; \
    s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(3) > $(4)/in/net.v && \
  { echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: $(1)"; echo "verilog_design2_top: $(1)"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]"; \
    echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS_$(1)))]"; \
    echo "hints: ['$$(realpath $(BUILD)/synth/$(1)/stages)']"; \
    echo "constants: {scan_en: 0}"; echo "ignored_cells: [TAPCELL*]"; \
    echo "control_rule: off"; echo "budget_wall_s: $(EQUIV_WALL_S)"; echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(4)/job.yaml && \
  cd "$$(realpath $(4))" && $(EQUIV) --config job.yaml > run.log 2>&1

# $(call eco_compare,GOLDEN,CANDIDATE,OUT_DIR,LIBS,SEARCH)
# Two synthesized netlists compared register by register. With SEARCH = points the checker makes
# one sweep over every point, and report.json names the points that it shows to differ; it may
# leave others undecided, and how many it leaves was seen to change from one machine to another
# with the same job and inputs. With SEARCH = all it compares every point and ends with a proof
# (exit 0) or names every point that differs (exit 1). The exit status goes to OUT_DIR/status,
# since a difference is an expected answer here. The checker runs in OUT_DIR, so the libraries
# are named by absolute paths.
eco_compare = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/candidate.v && \
  { echo "input_paths: [in/golden.v, in/candidate.v]"; \
    echo "verilog_design1_top: hawfinch"; echo "verilog_design2_top: hawfinch"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(abspath $(4))))]"; \
    echo "registers: paired"; echo "search: $(5)"; echo "max_reported_differences: 100000"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS_hawfinch))]"; \
    echo "constants: {scan_en: 0}"; echo "control_rule: off"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(3)/job.yaml && \
  ( cd "$$(realpath $(3))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; } )
