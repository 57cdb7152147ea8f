#!/bin/sh
# Run from the repository root: sh tests/clocking/run.sh [seed] [build folder]
set -e
seed=${1:-1}
out=${2:-build}/clocking
mkdir -p $out

run() {
  bench=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ps/100fs -Wno-fatal -Wno-LATCH -Wno-ZERODLY \
    --x-assign unique --x-initial unique --top-module $bench "$@" tests/clocking/$bench.sv \
    --Mdir $out/$bench -o $bench > $out/$bench.build.log 2>&1
  $out/$bench/$bench +verilator+seed+$seed +verilator+rand+reset+2 | tee $out/$bench.log | grep -v '^-'
  grep -q '^BENCH PASS' $out/$bench.log
}

run clock_mux_tb rtl/common/hawfinch_sync.sv rtl/common/hawfinch_clock_gate.sv \
  rtl/common/hawfinch_clock_or.sv rtl/common/hawfinch_clock_select.sv \
  rtl/top/hawfinch_clock_mux.sv rtl/top/hawfinch_reset_control.sv \
  sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/OR2x2_ASAP7_75t_R.v sim/cells/AO22x2_ASAP7_75t_R.v
run async_fifo_tb rtl/common/hawfinch_sync.sv rtl/common/hawfinch_async_fifo.sv \
  rtl/top/hawfinch_reset_control.sv
run capture_tb rtl/common/hawfinch_sync.sv rtl/top/hawfinch_reset_control.sv \
  rtl/memory/hawfinch_capture_memory.sv rtl/top/hawfinch_capture.sv sim/macros/fakeregfile_128x64.v
run status_tb rtl/top/hawfinch_status.sv
