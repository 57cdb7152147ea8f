--timescale 1ps/100fs
rtl/common/hawfinch_pkg.sv
rtl/common/hawfinch_sync.sv
rtl/common/hawfinch_clock_gate.sv
rtl/common/hawfinch_clock_or.sv
rtl/common/hawfinch_clock_select.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/cells/OR2x2_ASAP7_75t_R.v
sim/cells/AO22x2_ASAP7_75t_R.v
rtl/top/hawfinch_clock_mux.sv
rtl/memory/hawfinch_coupling_memory.sv
sim/macros/fakeram_256x128.v
rtl/top/hawfinch_update_receiver.sv
rtl/top/hawfinch_coupling_control.sv
tests/control/switch_tb.sv
