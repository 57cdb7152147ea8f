#!/bin/sh
# Usage, from the project root: tests/rate_switch/run.sh [DESIGN_FILE...]
# With no arguments the RTL of design.json is simulated; a netlist run passes the netlist and
# the cell and macro models instead.
set -e
build=${BUILD_DIR:-build}/bench/rate_switch
mkdir -p "$build"
pins=tests/rate_switch/hawfinch_netlist_pins.sv
if [ $# -eq 0 ]; then
  pins=tests/rate_switch/hawfinch_rtl_pins.sv
  set -- sim/macros/*.v sim/cells/*.v $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
fi
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module hawfinch_rate_switch_tb -Mdir "$build/obj" \
  "$@" tb/hawfinch_tb_pkg.sv tb/hawfinch_tb_clocks.sv "$pins" \
  tests/rate_switch/hawfinch_pulse_monitor.sv tests/rate_switch/hawfinch_rate_switch_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "BENCH FAIL: the rate-switch test did not build"; exit 1; }
"$build/obj/Vhawfinch_rate_switch_tb" +period_ns=0.9042 | tee "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
